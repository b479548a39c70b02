# Tools of the flow

# Synthesis
SYNTHESIS_TOOL ?= gatesyn
SYNTHESIS_SCRIPT ?= $(PROJECT_ROOT)/tools/synth.tcl

# Fail on a read that can pass the end of an array (SV-276), since the netlist may give any
# value there and a proof against the RTL lets any value pass
synthesis_log_check = ! grep -H '\[SV-276\]' $(1)

# Place and route, which takes OpenROAD's commands and the flow's scripts
LAYOUT_TOOL ?= /usr/local/bin/laypnr

# Simulation and equivalence
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# Options of the layout tool's own tree builder. -max_skew bounds the skew that the builder may
# spend on timing, and -latency_as_skew builds the latencies that the clock tree set-up asks of
# registers as skew.
LAYOUT_CTS_OPTIONS ?= -max_skew 40 -latency_as_skew
