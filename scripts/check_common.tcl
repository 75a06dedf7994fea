set script_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $script_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# RESULTS
# A check exits 0 on a pass, 1 on a miss and 2 when it cannot run.
proc verdict {name pass figure} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $figure"
  exit [expr {$pass ? 0 : 1}]
}

proc run_check {name body} {
  if {[catch {uplevel 1 $body} message options]} {
    if {[dict get $options -code] == 1} {
      puts "FAIL $name: cannot run: $message"
      exit 2
    }
  }
  puts "FAIL $name: the check ended without a result"
  exit 2
}

# The database under test, read alone: these checks need no timing libraries.
proc read_layout {} {
  set db_file [file normalize [env_or CHECK_DB $::root_dir/build/pd/8_final.odb]]
  if {![file exists $db_file]} {
    error "database $db_file not found"
  }
  read_db $db_file
  return $db_file
}

# Physical-only cells by their master's name.
proc is_filler {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

proc is_tap {master} {
  regexp {^TAPCELL} [$master getName]
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# Spares that a metal-only change uses, one name a line in the file that USED_SPARES names. Returns a
# dict of name and 1, empty when USED_SPARES is unset or empty.
proc read_used_spares {} {
  set path [env_or USED_SPARES ""]
  set used {}
  if {$path eq ""} {
    return $used
  }
  if {![file readable $path]} {
    error "list of used spares $path not found"
  }
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength [split $line]] != 1} {
      close $handle
      error "$path:$number: expected one instance name: $line"
    }
    dict set used [string map {\\ {}} $line] 1
  }
  close $handle
  return $used
}
