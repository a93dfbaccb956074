DESIGN ?= rebinner
BUILD ?= build/$(DESIGN)
THREADS ?= 4

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_MASTER := fakeram_256x128
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
MACRO_LIB := $(LIB_DIR)/$(MACRO_MASTER).lib

# threshold flavors, the first one gives the flops, ties and clock buffers
VT_FLAVORS ?= L
VT_NAME_L := LVT
VT_NAME_SL := SLVT
VT_NAME_R := RVT
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS,$(VT_FLAVORS))
FAST_LIBS := $(call cell_libs,FF,$(VT_FLAVORS))
PRIMARY_VT := $(firstword $(VT_FLAVORS))

# synthesis
CLOCK_PERIOD_PS := 868
ABC_DELAY_PS ?= $(CLOCK_PERIOD_PS)
DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT)
PORT_LOAD_FF := 5
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# scan
SCAN_CHAINS := 16
LOCKUP_CELL := DLLx1_ASAP7_75t_$(PRIMARY_VT)
SYNC_FIRST_STAGE := *first_stage*

# floorplan
# the outline of release 1.6, which the chip has placed
CORE_WIDTH_UM := 234.576
CORE_HEIGHT_UM := 157.68
FLOORPLAN_UTILIZATION_LIMIT := 0.53
# the pins of release 1.7, which the chip has routed to
PIN_PLAN := flow/pin_plan.txt
CORE_MARGIN_UM := 2.16
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
TAP_DISTANCE_UM := 25
MACRO_HALO_UM := 2.16
PIN_CHANNEL_UM := 16
M7_RESERVED_PERIOD := 3

# placement
PLACE_DENSITY := 0.62

# spare cells
# There is no 2:1 mux cell in the library: AO22 with the group's inverter
# serves as one.
SPARE_PITCH_UM := 28
SPARE_REACH_UM := 25
SPARE_TIE := TIELOx1_ASAP7_75t_$(PRIMARY_VT)
SPARE_TIE_PIN := L
SPARE_GROUP := $(foreach cell,DFFHQNx1:2 NAND2x1:3 NOR2x1:3 INVx1:4 AOI21x1:2 OAI21x1:2 AO22x1:1 XOR2x1:1 BUFx2:2,$(word 1,$(subst :, ,$(cell)))_ASAP7_75t_$(PRIMARY_VT) $(word 2,$(subst :, ,$(cell))))

# clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT)
CLOCK_LEAF_BUFFER := BUFx4_ASAP7_75t_$(PRIMARY_VT)
CLOCK_TRUNK_LEVELS := core_clk 4 cfg_clk 1
CLOCK_LEAF_SINKS := 24
CLOCK_LEAF_DIAMETER_UM := 50
CLOCK_GATE_LEAVES := 6
CLOCK_GATE_DIAMETER_UM := 60
CLOCK_SLEW_PS := 60
CLOCK_BALANCE_PS := 3
PORT_DATA_INPUTS := ^(dfill|cfill|out|reg)_
PORT_SKEW_TARGET_PS := 25
PORT_TAP_REACH_UM := 60
PORT_TAP_SLEW_PS := 60
CLOCK_LEAF_DELAY_PS := 30
CTS_HOLD_MARGIN_PS := 0
HOLD_MARGIN_PS := 13
HOLD_SETUP_MARGIN_PS := 35
HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(PRIMARY_VT))
CLOCK_LAYERS := M4-M5
MACRO_CLOCK_LEAD_PS := 80
SETUP_MARGIN_PS := 0
MAX_UTILIZATION := 70

# routing
ROUTE_ADJUSTMENT := 0.25

# fill and hand-off
FILL_CELLS := FILLERxp5_ASAP7_75t_$(PRIMARY_VT) FILLER_ASAP7_75t_$(PRIMARY_VT) \
  DECAPx1_ASAP7_75t_$(PRIMARY_VT) DECAPx2_ASAP7_75t_$(PRIMARY_VT) DECAPx4_ASAP7_75t_$(PRIMARY_VT) \
  DECAPx6_ASAP7_75t_$(PRIMARY_VT) DECAPx10_ASAP7_75t_$(PRIMARY_VT)
PHYSICAL_CELLS := $(FILL_CELLS) $(TAP_CELL)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# routed repair
# The repair first swaps cells to another flavor of the same footprint, which
# needs no new wires, so the stages from the repair on read every flavor.
SWAP_VT_FLAVORS := R SL
SWAP_LEFS := $(foreach vt,$(SWAP_VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTED_SLOW_LIBS := $(call cell_libs,SS,$(VT_FLAVORS) $(SWAP_VT_FLAVORS))
ROUTED_FAST_LIBS := $(call cell_libs,FF,$(VT_FLAVORS) $(SWAP_VT_FLAVORS))
CELL_GDS := $(foreach vt,$(VT_FLAVORS) $(SWAP_VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_SWAP_HOLD_MARGIN_PS := 8
ECO_SWAP_SETUP_GUARD_PS := 10
ECO_SWAP_ROUNDS := 20
ECO_SKEW_TARGET_PS := 80
ECO_MACRO_LEAD_PS := 95
MACRO_LEAD_LIMIT_PS := 105
ECO_HOLD_MARGIN_PS := 1
ECO_ROUTE_ATTEMPTS := 3
