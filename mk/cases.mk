# TEST CASES AND MODEL
.PHONY: cases model-test crossbar-figures

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

crossbar-figures:
	mkdir -p $(BUILD)/model
	$(PYTHON) model/crossbar_model.py | tee $(BUILD)/model/crossbar.txt
