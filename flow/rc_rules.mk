# Test block for comparing extraction rules (make rc-rules): the flow's own
# gcd design on sky130hd, routed on met1 to met4 like this block. Nothing
# of it is copied; the flow builds it from its own sources.
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd
export PLATFORM = sky130hd
export VERILOG_FILES = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE = $(FLOW_HOME)/designs/sky130hd/gcd/constraint.sdc
export ADDER_MAP_FILE :=
export CORE_UTILIZATION = 40
export MAX_ROUTING_LAYER = met4
