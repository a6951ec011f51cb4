# The timing ECO's stamp hashes the database that the ECO rewrites in place, in the place of the routed stage's own copy
s|$(call results,$\*)/5_route_routed\.odb \$(BUILD)/\$\*/route/route\.spef|$(call results,$*)/5_route.odb $(BUILD)/$*/route/route.spef|
