# ---------------------------------------------------------------
# cases.mk : test cases and checks of the reference model
# ---------------------------------------------------------------

PYTHON    ?= python3
MODEL_DIR ?= model
CASES_DIR ?= tests/cases

.PHONY: cases model-calendar

cases: $(CASES_DIR)/cases.txt

$(CASES_DIR)/cases.txt: $(MODEL_DIR)/scppm_model.py $(MODEL_DIR)/make_cases.py
	$(PYTHON) $(MODEL_DIR)/make_cases.py --out $(CASES_DIR)

# The second run moves one access of the calendar and must fail.
model-calendar:
	$(PYTHON) $(MODEL_DIR)/scppm_model.py --check-calendar
	! $(PYTHON) $(MODEL_DIR)/scppm_model.py --check-calendar --break-calendar
