# Hard keep-outs around every macro. They are added after the macro placement step, because
# rtl_macro_placer counts blockages and fixed macros both and refuses the top's core as full (MPL-0065).
source $::env(AESC_ROOT)/flow/common/floorplan_util.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    add_macro_keepout $inst $::env(MACRO_KEEPOUT)
  }
}
