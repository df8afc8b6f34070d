# Settings of the stages from the clock tree to GDS.
# They live apart from flow/settings.mk so that a change here reruns only those stages.
export FF_LIBS := $(call corner_libs,FF)
export TT_LIBS := $(call corner_libs,TT)

# clock tree
# SLVT buffers give the shortest insertion delay; the SRAMs join the register tree after it is built.
export CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40
export CTS_MACRO_DIAMETER ?= 30
# nets the tree builder buffers; empty for every clock net, gated ones included
export CTS_CLK_NETS ?=
export CLOCK_NDR := CLK_2S
export CLOCK_TRUNK_LAYERS := M5-M7
export CLOCK_LEAF_LAYERS := M2-M4
# hold repair margin at the fast corner, in ps
export HOLD_MARGIN_PS ?= 15
export HOLD_BUFFER := BUFx2_ASAP7_75t_R

# routing and finishing
# Fill comes after routing, so it is filler alone: decap cells placed then can break spacing to the wires.
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# the detailed router stops here even with violations left, to bound its run time
export ROUTE_ITERATIONS ?= 20
export CELL_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export ROUTE_ADJUSTMENT ?= 0.25
export ROUTE_CONGESTION_ITERATIONS ?= 20
# registers behind each copy of a clock gate
export GATE_GROUP ?= 32
# um across which one gate copy's registers may spread
export GATE_SPAN ?= 25
export GATE_CELL := ICGx3_ASAP7_75t_L
# delay chains after the tree (flow/tree_delay.tcl): SLVT like the tree's buffers, so that they scale with them
# across corners; the gated registers' chain is left out with GATE_DELAY_MARGIN_PS = off
export TREE_DELAY_CELL := BUFx2_ASAP7_75t_SL
export TREE_DELAY_LIMIT ?= 60
export GATE_DELAY_MARGIN_PS ?= 10
export RING_DELAY_MARGIN_PS ?= 20
# then a chain in front of each clock gate whose registers' mean arrival is more than this many ps before the
# ungated registers' mean, of at most GATE_BALANCE_LIMIT stages; off by default, since on e57c680 the trial at 10 ps
# was better before the global route stage's repair and worse after it (runs/gate_balance.rst)
export GATE_BALANCE_MARGIN_PS ?= off
export GATE_BALANCE_LIMIT ?= 16
# Setup repair at global route and after routing: every failing endpoint, up to SETUP_REPAIR_PASSES passes and
# SETUP_REPAIR_ITERATIONS moves. The bound of ten moves that stood here since the repair after routing first took
# hours left the global route stage of e57c680 at -96.1 ps; unbounded, the same repair on that database ended at
# +0.2 ps in 6 minutes (runs/setup_repair_bound.rst).
export SETUP_REPAIR_TNS_PERCENT ?= 100
export SETUP_REPAIR_PASSES ?= 20
export SETUP_REPAIR_ITERATIONS ?= 20000
export PORT_BUFFER := BUFx4_ASAP7_75t_L
