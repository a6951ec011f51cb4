# Reference model checks

PYTHON ?= python3
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MAPPING_DOC := $(MODEL_DIR)/../doc/bank_mapping.rst

.PHONY: model-check mapping-doc

# The last step regenerates the mapping document and fails if the committed copy is stale.
model-check:
	$(PYTHON) $(MODEL_DIR)/pmem_model.py check
	$(PYTHON) $(MODEL_DIR)/test_pmem_model.py
	fresh=$$(mktemp) && \
	$(PYTHON) $(MODEL_DIR)/pmem_model.py mapping-doc --output $$fresh && \
	diff -u $(MAPPING_DOC) $$fresh; status=$$?; rm -f $$fresh; exit $$status

mapping-doc:
	$(PYTHON) $(MODEL_DIR)/pmem_model.py mapping-doc
