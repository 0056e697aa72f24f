# Instances and nets whose names hold unescaped brackets other than a bus bit's, renamed with the
# brackets taken out.
# insert_buffer keeps the brackets of a -buffer_name or -net_name such as port_buffer_scan_in[0],
# unescaped, and the SPEF that an extraction writes from such a database cannot be read back on
# those nets: sign-off found 16 nets without parasitics in run r11 (the eight port buffer nets and
# the eight scan_in nets that reach them). The global route stage now names its buffers without
# brackets; this renames those of databases built before.

proc plain_name {name} {
  # An escaped bracket (\[) belongs to a hierarchical name, and a whole bus bit (name[3]) is read
  # back as such.
  if {![regexp {(^|[^\\])\[} $name] || [regexp {^[^\[\]\\/]*\[[0-9]+\]$} $name]} {
    return ""
  }
  set plain [regsub -all {(^|[^\\])\[} $name {\1_}]
  set plain [regsub -all {([^\\])\]([A-Za-z0-9])} $plain {\1_\2}]
  return [regsub -all {([^\\])\]} $plain {\1}]
}

proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set plain [plain_name [$inst getName]]
    if {$plain eq ""} continue
    if {[$block findInst $plain] ne "NULL"} { error "cannot rename [$inst getName]: $plain exists" }
    utl::info FLW 946 "Instance [$inst getName] renamed $plain."
    $inst rename $plain
    incr renamed
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set plain [plain_name [$net getName]]
    if {$plain eq ""} continue
    if {[$block findNet $plain] ne "NULL"} { error "cannot rename [$net getName]: $plain exists" }
    utl::info FLW 947 "Net [$net getName] renamed $plain."
    $net rename $plain
    incr renamed
  }
  utl::info FLW 948 "$renamed instances and nets renamed without brackets."
  return $renamed
}
