# Before the final report: every port's net bears the port's name

# The global-route hook moves an output port onto the net of its last
# repeater, and the net that keeps the port's name is then driven from
# inside. Written out as Verilog, that net and the port are one name with
# two drivers. Each such pair swaps names, the inner net taking the
# suffix _driven; wires and connections stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    if {![$other rename ${name}_driven]} {
      utl::error FLW 971 "net $name could not be renamed ${name}_driven"
    }
  }
  if {![$net rename $name]} {
    utl::error FLW 972 "net [$net getName] could not take the name of port $name"
  }
  incr renamed
}
utl::info FLW 973 "$renamed port nets renamed to their ports"
