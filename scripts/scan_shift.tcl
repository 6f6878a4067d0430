read_db $::env(SCAN_ODB)

# Fill, decap and tap cells have no simulation model and no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match FILL* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
