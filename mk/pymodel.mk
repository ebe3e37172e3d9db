# Reference model and lookup rate study

MODEL_PYTHON ?= python3

.PHONY: model-test study

# install pytest on a machine that lacks it
model-test:
	@$(MODEL_PYTHON) -c 'import pytest' 2>/dev/null || $(MODEL_PYTHON) -m pip install --quiet pytest
	$(MODEL_PYTHON) -m pytest -v -p no:cacheprovider model/test_hrb_model.py

study:
	$(MODEL_PYTHON) model/hrb_model.py study
