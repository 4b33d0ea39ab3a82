MODEL_PYTHON ?= python3

.PHONY: vectors model-check model-performance

vectors:
	$(MODEL_PYTHON) model/neiva_model.py package > rtl/demod_consts_pkg.sv
	$(MODEL_PYTHON) model/neiva_vectors.py

model-check:
	$(MODEL_PYTHON) model/check_model.py

model-performance:
	$(MODEL_PYTHON) model/neiva_performance.py
