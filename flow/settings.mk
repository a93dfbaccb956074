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
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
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
CORE_UTILIZATION := 0.52
CORE_ASPECT := 1.5
CORE_MARGIN_UM := 2.16
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
TAP_DISTANCE_UM := 25
MACRO_HALO_UM := 2.16
PIN_CHANNEL_UM := 16
M7_RESERVED_PERIOD := 3

# placement
PLACE_DENSITY := 0.62

# clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT)
CLOCK_LEAF_BUFFER := BUFx4_ASAP7_75t_$(PRIMARY_VT)
CLOCK_LEAF_SINKS := 16
CLOCK_LEAF_DIAMETER_UM := 40
CLOCK_GATE_DIAMETER_UM := 60
HOLD_MARGIN_PS := 15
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
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# routed repair
ECO_HOLD_MARGIN_PS := 1
ECO_ROUTE_ATTEMPTS := 3
