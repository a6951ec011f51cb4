# Budget views as plain prerequisites of the top's stamps, which redid the top in the hand-off
/^routed-bank-views: /i\
$(foreach stage,cts route eco final,$(BUILD)/pmem/$(stage)/inputs.sha): $(budget_libs)
