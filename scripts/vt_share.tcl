read_db $::env(VT_ODB)

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType] [$master isBlock]"
}
dict for {key count} $counts {
  puts "master $key $count"
}
