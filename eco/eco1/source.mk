# ECO 1 sources: the release 1.2 RTL and bench with the ERROR_CMD patch, in a copy under build/

eco1_dir := build/eco1
eco1_inputs = $(sort $(shell find rtl tb -type f)) design.json eco/eco1/eco1.patch eco/eco1/source.mk

$(eco1_dir)/inputs.sha: FORCE
	$(call write_stamp,$(eco1_inputs),)

# The copy's design.json names the patched RTL and bench, and keeps the repository's spec and model
$(eco1_dir)/design.json: $(eco1_dir)/inputs.sha
	rm -rf $(eco1_dir)/src
	mkdir -p $(eco1_dir)/src
	cp -r rtl tb design.json $(eco1_dir)/src/
	patch -d $(eco1_dir)/src -p1 --fuzz=0 < eco/eco1/eco1.patch
	jq --arg src $(eco1_dir)/src/ \
	  '(.files, .inc, .bench.files, .bench.inc, .bench.data) |= map($$src + .)' \
	  $(eco1_dir)/src/design.json > $@

# The layout's synthesis names the list by its full path
$(abspath $(eco1_dir))/design.json: $(eco1_dir)/design.json ;

eco1-source: $(eco1_dir)/design.json
.PHONY: eco1-source
