# Tools of the flow

# Synthesis
SYNTHESIS_TOOL ?= gatesyn
SYNTHESIS_SCRIPT ?= $(PROJECT_ROOT)/tools/synth.tcl

# Fail on a read that can pass the end of an array (SV-276), since the netlist may give any
# value there and a proof against the RTL lets any value pass
synthesis_log_check = ! grep -H '\[SV-276\]' $(1)

# Place and route, which takes OpenROAD's commands and the flow's scripts
LAYOUT_TOOL ?= /usr/local/bin/laypnr

# Extraction of the hand-off parasitics. laypnr's own extraction of layout F9 gave 18% more wire
# capacitance than sign-off's extraction with the same rules (122.9 against 112.3 pF in all) and
# 8.7 ps less setup slack at SS, so OpenROAD's extractor stands in for that step alone; on the
# final DEF it gives sign-off's parasitics net for net.
SPEF_TOOL ?= openroad

# Resolution of the hand-off constraints at each corner. In laypnr the helper that places port
# delays at the mean clock arrival leaves latches out and took the reference register at TT
# without parasitics, so the ring's port delays of layout F9 counted from a register 9 ps later
# than sign-off's. OpenROAD with the corner's views and the SPEF read first picks sign-off's.
CONSTRAINTS_TOOL ?= openroad

# Simulation and equivalence
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# Options of the layout tool's own tree builder. -max_skew bounds the skew that the builder may
# spend on timing, and -latency_as_skew builds the latencies that the clock tree set-up asks of
# registers as skew.
LAYOUT_CTS_OPTIONS ?= -max_skew 40 -latency_as_skew

# pac2's tree aims at a slew of 50 ps at the register clock pins at SS, in place of the libraries'
# 33 ps, so that each level drives farther across the wider die
LAYOUT_CTS_OPTIONS_PAC2 ?= $(LAYOUT_CTS_OPTIONS) -max_slew 50
