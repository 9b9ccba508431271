# Top flow setup

export PLATFORM = asap7
export DESIGN_NAME = sado_top
export DESIGN_NICKNAME = top

# Read the design, with the tile as a hardened block
# The tile comes from its Liberty view alone: given its RTL too, the reader passes the tile's genvars
# to each instance as parameters, which the blackbox lacks.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_COMMON)/*.sv)) $(sort $(wildcard $(RTL_TOP)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/top_func.sdc

# Select libraries and corners
# The SRAMs have only a typical view, so it serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The tile's views are its routed sign-off views once they exist, and until then a model of its clock tree stage.
export TILE_VIEWS = $(if $(wildcard $(BUILD_ROOT)/tile/views/sado_tile_slow.lib),$(BUILD_ROOT)/tile/views,$(BUILD_ROOT)/top/tile_views)
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(TILE_VIEWS)/sado_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/sado_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/sado_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/sado_tile_fast.lib

include $(PROJECT_ROOT)/flow/top/synth.mk
include $(PROJECT_ROOT)/flow/top/floorplan.mk
include $(PROJECT_ROOT)/flow/top/place.mk
include $(PROJECT_ROOT)/flow/top/clock.mk
include $(PROJECT_ROOT)/flow/top/route.mk
