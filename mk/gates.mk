# Chip bench cases on the final netlists, which must then fail readback_reset on a copy of the top with response_held
# back on the datapath reset (GATES_CASES="NAME ..." runs other cases)

GATES_TOP_NETLIST ?= $(FLOW_OUT)/tuberose/6_final.v
GATES_GROUP_NETLIST ?= $(FLOW_OUT)/channel_group/6_final.v
export GATES_TOP_NETLIST GATES_GROUP_NETLIST

.PHONY: test-gates test-gates-refused

test-gates:
	bash tests/gates/run.sh $(GATES_CASES)

test-gates-refused:
	bash tests/gates/run.sh --broken; test $$? -eq 1
