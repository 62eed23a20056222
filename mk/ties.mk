# Drive of the kit's tie cells at the slow corner, from their transistor netlists

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk
TIE_OUT ?= $(PROJECT_DIR)/build/ties

# The simulator finds the kit's models and cells through the kit's own
# .spiceinit, which must stand in the folder it runs in.
.PHONY: tie-drive
tie-drive:
	@mkdir -p $(TIE_OUT)
	@cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(TIE_OUT)/
	@cd $(TIE_OUT) && PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 timeout 300 \
	  ngspice -b $(PROJECT_DIR)/scripts/ties/tie_drive.cir > tie_drive.log 2>&1; status=$$?; \
	  grep '^tie drive:' tie_drive.log; \
	  count=$$(grep -c '^tie drive: load .* rise [0-9.Ee+-]* s tielo fall [0-9.Ee+-]* s$$' tie_drive.log); \
	  if [ $$status -ne 0 ] || [ $$count -ne 5 ]; then \
	    echo "tie drive: FAIL (exit $$status, $$count of 5 loads measured, see $(TIE_OUT)/tie_drive.log)"; exit 1; \
	  fi
