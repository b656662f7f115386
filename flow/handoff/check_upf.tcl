read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Warnings from here on mean that the reader did not take a line as meant.
utl::info FLW 953 "upf: reading $::env(HANDOFF_UPF)"
read_upf -file $::env(HANDOFF_UPF)

# domains and their elements
set domains [$block getPowerDomains]
if {![llength $domains]} {
  error "upf: no power domain was read"
}
set problems {}
set scopes 0
foreach domain $domains {
  foreach element [$domain getElements] {
    if {$element eq "."} {
      incr scopes
    } elseif {[$block findInst $element] eq "NULL"} {
      lappend problems "element $element of domain [$domain getName] is no instance"
    }
  }
}
if {$scopes != 1} {
  lappend problems "$scopes domains include the top scope, not one"
}

# isolation strategies
set isolations [$block getIsolations]
foreach isolation $isolations {
  set name [$isolation getName]
  if {[$isolation getPowerDomain] eq "NULL"} {
    lappend problems "isolation $name has no domain"
  }
  if {[$isolation getIsolationSignal] eq "" || [$isolation getIsolationSense] eq "" || [$isolation getClampValue] eq ""} {
    lappend problems "isolation $name lacks its signal, sense or clamp value"
  }
  set cells [$isolation getIsolationCells]
  if {![llength $cells] || "NULL" in $cells} {
    lappend problems "isolation $name names an interface cell that the libraries lack"
  }
}
if {[llength $problems]} {
  error "upf: [llength $problems] problems: [join [lrange $problems 0 9] {; }]"
}

utl::info FLW 954 "upf: [llength $domains] domains ([join [lmap domain $domains {$domain getName}] {, }]) and [llength $isolations] isolation strategies, every element an instance and every interface cell in the libraries"
