# ASAP7 libraries of one corner
#
# Sourced by the project's scripts that time the block one corner at a time, or both corners
# as the flow does. read_corner_libraries TAG ?SCENE? reads the LVT, RVT and SLVT libraries of
# corner TAG (SS, FF or TT) and the SRAM's view; with SCENE, each into that corner of a session
# whose corners are defined.

proc read_corner_libraries {tag {scene ""}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
}
