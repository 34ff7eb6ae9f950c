# Pin list check

# show the pin list check failing on a copy of the placed top with one bus
# pin moved by a track along its edge
# The target passes only when the check fails and names that pin.
PIN_FAULT_DIR = build/pin_fault
PIN_FAULT_PORT = pt_in_data[7]
.PHONY: pin-fault
pin-fault: build/mullite_hle/place.odb
	@mkdir -p $(PIN_FAULT_DIR)
	FAULT_PIN='$(PIN_FAULT_PORT)' FAULT_OUT=$(PIN_FAULT_DIR)/place.odb DESIGN=mullite_hle STAGE_IN=$< SDC_FILE=$(SDC_mullite_hle) \
	  BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) scripts/pin_fault.tcl > $(PIN_FAULT_DIR)/fault.log 2>&1 || { tail -20 $(PIN_FAULT_DIR)/fault.log; exit 1; }
	@grep '^fault: ' $(PIN_FAULT_DIR)/fault.log
	@if SPARE_PLACES=$(SPARE_PLACES_mullite_hle) DESIGN=mullite_hle STAGE_IN=$(PIN_FAULT_DIR)/place.odb SDC_FILE=$(SDC_mullite_hle) \
	  REPORTS_DIR=$(PIN_FAULT_DIR) BLOCK_LEFS="$(BLOCK_LEFS_mullite_hle)" BLOCK_LIBS="$(BLOCK_LIBS_mullite_hle)" \
	  $(PNR) scripts/check_floorplan.tcl > $(PIN_FAULT_DIR)/check.log 2>&1; then \
	  echo "pin-fault: the check passed the faulty layout"; exit 1; fi
	@grep 'check: FAIL' $(PIN_FAULT_DIR)/check.log
	@grep 'check: FAIL pin_list: .* 1 differing ' $(PIN_FAULT_DIR)/check.log | grep -qF '{$(PIN_FAULT_PORT) box ' \
	  || { echo "pin-fault: the check did not name $(PIN_FAULT_PORT)"; exit 1; }
	@echo "pin-fault: the check failed on the moved $(PIN_FAULT_PORT), as it should"
