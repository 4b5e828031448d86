# Release 1.5 bench reads of the pose flags

.PHONY: eco-flag-reads

# Check the LAST_COUNTS reads of the patched cases
eco-flag-reads: eco-source
	$(PYTHON) tests/flag_reads.py $(ECO_SRC)/tests/cases/bench
