# ---------------------------------------------------------------
# cases.mk : test cases and checks of the reference model
# ---------------------------------------------------------------

PYTHON    ?= python3
MODEL_DIR ?= model
CASES_DIR ?= tests/cases

.PHONY: cases mbist-cases model-calendar model-mbist

cases: $(CASES_DIR)/cases.txt

$(CASES_DIR)/cases.txt: $(MODEL_DIR)/scppm_model.py $(MODEL_DIR)/make_cases.py
	$(PYTHON) $(MODEL_DIR)/make_cases.py --out $(CASES_DIR)

mbist-cases: $(CASES_DIR)/mbist/list.txt

$(CASES_DIR)/mbist/list.txt: $(MODEL_DIR)/mbist_model.py
	$(PYTHON) $(MODEL_DIR)/mbist_model.py --cases $(CASES_DIR)/mbist

# The second run moves one access of the calendar and must fail.
model-calendar:
	$(PYTHON) $(MODEL_DIR)/scppm_model.py --check-calendar
	! $(PYTHON) $(MODEL_DIR)/scppm_model.py --check-calendar --break-calendar

# The second run leaves out the mask writes, so both mask faults must escape.
model-mbist:
	$(PYTHON) $(MODEL_DIR)/mbist_model.py --self-check
	! $(PYTHON) $(MODEL_DIR)/mbist_model.py --self-check --break
