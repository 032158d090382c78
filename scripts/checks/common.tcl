proc check_fail {check message} {
  puts "$check: FAIL: $message"
  exit 1
}

# The newest of the databases after clock tree synthesis, or the one that CHECK_DB names
proc newest_database {check stages} {
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
    if {![file exists $database]} {
      check_fail $check "$database does not exist"
    }
    return $database
  }
  set found {}
  foreach stage $stages {
    set path [stage_file $stage odb]
    if {[file exists $path]} {
      lappend found [list [file mtime $path] $path]
    }
  }
  if {![llength $found]} {
    check_fail $check "no database in [join $stages {, }] under $::env(BUILD_DIR)"
  }
  return [lindex [lsort -integer -decreasing -index 0 $found] 0 1]
}

# Extracted parasitics where the clock is routed, placement estimates otherwise
proc load_parasitics {check spef} {
  global kit
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  if {[$net getWire] eq "NULL"} {
    estimate_parasitics -placement
    return estimated
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  return extracted
}
