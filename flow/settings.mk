# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_ORDER := L R SL
export CELL_LEFS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_CELLS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256
export SRAM_LEFS := $(foreach m,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_LIBS := $(foreach m,$(SRAM_CELLS),$(LIB_DIR)/$(m).lib)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export SS_LIBS := $(call corner_libs,SS)
export TAP_CELL := TAPCELL_ASAP7_75t_L

# threads
export THREADS ?= 8

# synthesis
export CLOCK_PERIOD_PS := 1111
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export TIE_HI := TIEHIx1_ASAP7_75t_L H
export TIE_LO := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
# The mapper sees no wires, flop overhead or derates, so it aims at about three quarters of the period.
export ABC_DELAY_PS ?= 850
# RVT is left out of mapping, where it took 72% of the cells at equal area, each slower at SS than its LVT twin.
export ABC_VT ?= LVT SLVT

# scan
export SCAN_CHAINS := 24
export SCAN_BALANCE_PCT := 2
export LOCKUP_CELL := DLLx1_ASAP7_75t_L

# floorplan
export CORE_UTILIZATION ?= 52
export CORE_ASPECT := 1.6
# Outline frozen with the RTL: the scan netlist's 24,198.9 um2 of cells and 21,201.0 um2 of macros at 52%,
# 1.6 times as tall as wide, snapped to 8 sites and 8 rows. The die is 238.032 x 378.000 um (89,976.1 um2).
export CORE_WIDTH ?= 233.712
export CORE_HEIGHT ?= 373.68
export CORE_MARGIN := 2.16
export MACRO_HALO := 5.0
export DS_CHANNEL := 25.0
export MIN_ROW_WIDTH := 14.0
# placement density in the macro channels, in percent (0 for a soft blockage)
export CHANNEL_DENSITY ?= 40
export PIN_LAYERS_WEST_EAST := M4 M6
export PIN_LAYERS_NORTH_SOUTH := M5 M7

# routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER := M5

# placement and repair
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*
# With the halos, the channel caps and one site of padding a side, the cells need 0.72 of the free area.
export PLACE_DENSITY ?= 0.72
export PLACE_TIMING_DRIVEN ?= 0
export FANOUT_LIMIT := 24
export FANOUT_BUFFER := BUFx4f_ASAP7_75t_L
# setup repair works on the worst endpoints only, to bound its run time
export REPAIR_TNS_PERCENT ?= 0
export REPAIR_PASSES ?= 2
