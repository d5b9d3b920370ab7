# Reference model: checks, analyses and the testbench's expected values

PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_ENV := OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2 PYTHONDONTWRITEBYTECODE=1
CASE_NAMES := acquire track_m2 manual_m7 false_lock

.PHONY: model-check cases

model-check:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(PYTHON) model/checks.py
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases $(CASE_NAMES)
	$(foreach name,$(CASE_NAMES),diff -q $(MODEL_BUILD)/cases/$(name).mem tests/cases/$(name).mem &&) true
	$(MODEL_ENV) $(PYTHON) model/analysis.py all --out $(MODEL_BUILD)

cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --out tests/cases $(CASE_NAMES)
