# Equivalence of each level's last netlist with its RTL, included from the top Makefile

EQUIV_TOOLS := $(TOOLS_DIR)/eqcheck
EQUIV_BUILD := $(CORE_REPO_DIR)/build/eqcheck

# Last netlist of each level
CORE_EQUIV_NETLIST ?= $(CORE_RESULTS)/6_final.v
TOP_EQUIV_NETLIST ?= $(TOP_RESULTS)/6_final.v

# Libraries, in the order synthesis reads them
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(foreach group,AO INVBUF OA SIMPLE,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(if $(filter INVBUF,$(group)),220122,211120).lib.gz) \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CORE_EQUIV_LIBS := $(EQUIV_CELL_LIBS) $(foreach macro,$(CORE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
TOP_EQUIV_LIBS := $(EQUIV_CELL_LIBS) $(TOP_CORE_LIB_SLOW)

.PHONY: equivalence equivalence-core equivalence-top

equivalence: equivalence-core equivalence-top

# The core against its RTL, macros at their pins
equivalence-core: $(CORE_EQUIV_NETLIST)
	EQUIV_TOP=neuron_core EQUIV_SOURCES="$(CORE_RTL)" EQUIV_LIBS="$(CORE_EQUIV_LIBS)" \
	    EQUIV_NETLIST=$< EQUIV_STAGES=$(CORE_RESULTS)/1_2_stages EQUIV_RUN=$(EQUIV_BUILD)/neuron_core \
	    $(EQUIV_TOOLS)/prove_level.sh

# The top against its RTL, each hardened core at its pins
equivalence-top: $(TOP_EQUIV_NETLIST)
	EQUIV_TOP=kasai_nc EQUIV_SOURCES="$(TOP_RTL)" EQUIV_LIBS="$(TOP_EQUIV_LIBS)" \
	    EQUIV_NETLIST=$< EQUIV_STAGES=$(TOP_RESULTS)/1_2_stages EQUIV_RUN=$(EQUIV_BUILD)/kasai_nc \
	    $(EQUIV_TOOLS)/prove_level.sh
