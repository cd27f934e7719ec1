set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# LIBRARIES
source $platform/liberty_suppressions.tcl

# The FF RVT view lacks a few XOR arcs that the SS view has.
suppress_message STA 1111

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HUB_SLICE_LEF)

# A stage may load one corner alone, as hold repair does (see hold.tcl).
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
foreach corner $corners {
  read_liberty -corner $corner $::env(HUB_SLICE_LIB_[string toupper $corner])
}

# DESIGN
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $stage_input
  link_design lbist_hub
}
if {![info exists stage_sdc]} {
  set stage_sdc $::env(HUB_FUNC_SDC)
}
if {$stage_sdc ne ""} {
  read_sdc $stage_sdc
}

# PARASITICS
# Clock nets are estimated on M5 instead of the platform's averaged 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Signal wires are estimated at 1.2 times the platform's capacitance and 1.1
# times its resistance. On the routed and extracted hub of hub-route-29, nets
# over 20 fF carried a median 1.17 times the global route's estimate (most of
# it coupling along the spine), and the long nets of the worst paths up to
# 1.33 times its resistance; those paths lost about 100 ps against the
# estimate, which repair had taken as met.
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance [expr {1.1 * $resistance}] -capacitance [expr {1.2 * $capacitance}]
}
set_wire_rc -signal -resistance [expr {1.1 * 3.23151E-02}] -capacitance [expr {1.2 * 1.73323E-01}]
