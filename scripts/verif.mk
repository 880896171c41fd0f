# Four-state reset check and scan flush simulations (outside the sign-off command)

.PHONY: xcheck xcheck-fault scan-flush $(addprefix scan-flush-,$(FLOW_LEVELS))

xcheck:
	scripts/xcheck.sh

# The same check on a copy of the RTL with grant_same's driver removed, which must fail
xcheck-fault:
	scripts/xcheck_fault.sh

# The chains of each placed level are shifted through a netlist written from its database.
# SCAN_STAGE=9_final takes the routed database instead.
SCAN_STAGE ?= 5_place

scan-flush: $(addprefix scan-flush-,$(FLOW_LEVELS))

$(addprefix scan-flush-,$(FLOW_LEVELS)): scan-flush-%:
	scripts/scan_flush.sh $* $(FLOW_BUILD)/$*/$(SCAN_STAGE).odb
