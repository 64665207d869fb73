# Net renaming ahead of extraction

# Rename each net that shares an instance's name
# The SPEF names a net's inner nodes NET:N, which the reader takes for pins
# of the instance NET, and then leaves the net without parasitics.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "rename_nets: renamed $renamed nets that shared an instance's name"
