MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache python3

.PHONY: model cases

model:
	mkdir -p $(MODEL_BUILD)
	cd model && $(MODEL_PYTHON) -m unittest discover -s tests -t .
	$(MODEL_PYTHON) model/gen_cases.py --check

cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py
