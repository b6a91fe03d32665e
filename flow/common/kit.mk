# sky130hd kit settings

ifndef KIT_NAME
KIT_NAME := sky130hd
KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_LIB = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
KIT_SLOW_LIB := $(call KIT_LIB,ss_100C_1v60)
KIT_FAST_LIB := $(call KIT_LIB,ff_n40C_1v95)
KIT_RC := $(KIT_PLATFORM)/setRC.tcl
KIT_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
KIT_EXTRACTION := ss_100C_1v60 $(call KIT_RCX,max) tt_025C_1v80 $(call KIT_RCX,nom) ff_n40C_1v95 $(call KIT_RCX,min)
KIT_LYT := $(KIT_PLATFORM)/sky130hd.lyt
KIT_CELL_GDS := $(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds
KIT_SITE := unithd
KIT_TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
KIT_CLOCK_GATE_OUTPUT := GCLK

# Probe and low-power cells, which the platform bars everywhere
KIT_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Scan and enable flip-flops stay out of synthesis, so that every register swaps to a plain scan flop
KIT_SYNTH_DONT_USE := $(KIT_DONT_USE) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
endif
