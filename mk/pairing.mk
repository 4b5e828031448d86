# Frame pairing unit: the pairing unit with both pixel input units

PAIRING_BUILD := $(BUILD)/pairing

.PHONY: pairing

# Run every traffic setting in the simulator
pairing:
	tests/unit/pairing/run_pairing.sh $(PAIRING_BUILD) $(SIM_RUN) -f tests/unit/pairing/files.f --top tb_pairing
