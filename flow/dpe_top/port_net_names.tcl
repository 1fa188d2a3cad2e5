# Before the final report: every port's net bears the port's name

# The global-route hook moves an output port onto the net of its last
# repeater, and the net that keeps the port's name is then driven from
# inside. Written out as Verilog, that net and the port are one name with
# two drivers. Each such pair swaps names, the inner net taking the
# suffix _driven; wires and connections stay as they are.
set block [ord::get_db_block]

# A bus index inside a name (scan_out[4]_driven) is escaped one way in the
# netlist and another in the SPEF, and the two no longer meet, so inner
# nets take the index with underscores (scan_out_4_driven).
proc plain_name {name} {
  return [regsub -all {\[(\d+)\]} $name {_\1}]
}

set renamed 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    if {![$other rename [plain_name ${name}_driven]]} {
      utl::error FLW 971 "net $name could not be renamed [plain_name ${name}_driven]"
    }
  }
  if {![$net rename $name]} {
    utl::error FLW 972 "net [$net getName] could not take the name of port $name"
  }
  incr renamed
}
utl::info FLW 973 "$renamed port nets renamed to their ports"

# nets of the port repeaters named by the global-route hook
set plain 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {\[\d+\]_} $name] && [$block findBTerm $name] eq "NULL"} {
    if {![$net rename [plain_name $name]]} {
      utl::error FLW 974 "net $name could not be renamed [plain_name $name]"
    }
    incr plain
  }
}
utl::info FLW 975 "$plain inner nets renamed without a bus index"
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\[\d+\]_repeater_} $name]} {
    if {![$inst rename [plain_name $name]]} {
      utl::error FLW 976 "instance $name could not be renamed [plain_name $name]"
    }
    incr plain
  }
}
utl::info FLW 977 "$plain port repeaters renamed without a bus index"
