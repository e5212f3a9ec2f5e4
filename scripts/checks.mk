# PROJECT CHECKS
PYTHON ?= python3
ODB_PYTHON ?= openroad -no_splash -exit -python

.PHONY: four-state vt-mix outline

four-state:
	$(PYTHON) scripts/four_state.py --build build/four_state

vt-mix:
	@test -n "$(DB)" || { echo "VT MIX FAIL: no database given, use make vt-mix DB=file.odb"; exit 1; }
	$(ODB_PYTHON) scripts/vt_mix.py $(DB)

outline:
	@test -n "$(DB)" || { echo "OUTLINE FAIL: no database given, use make outline DB=file.odb"; exit 1; }
	$(ODB_PYTHON) scripts/outline.py $(DB)
