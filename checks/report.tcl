# result lines shared by the Tcl checks
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc figure {name value limit verdict {note ""}} {
  set shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
  set line "$::prefix.$name $shown $limit $verdict"
  if {$note ne ""} {
    append line "  # $note"
  }
  lappend ::lines $line
  if {$verdict ne "PASS" && $verdict ne "INFO"} {
    set ::failed 1
  }
}
