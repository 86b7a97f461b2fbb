# Levels' databases for the own checks
# CHECK_DATABASES lists LEVEL=PATH pairs. Each database is read into a
# database of its own, so that one session can hold every level.

proc level_block {key level} {
  set path ""
  if {[info exists ::env(CHECK_DATABASES)]} {
    foreach pair $::env(CHECK_DATABASES) {
      lassign [split $pair =] name file
      if {$name eq $level} {
        set path $file
      }
    }
  }
  if {$path eq ""} {
    puts "$key: FAIL no database of $level in CHECK_DATABASES"
    return ""
  }
  if {![file isfile $path]} {
    puts "$key: FAIL missing database $path of $level"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "$key: FAIL cannot read $path: $message"
    return ""
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    puts "$key: FAIL $path holds [$block getName], not $level"
    return ""
  }
  puts "$key: $level from $path"
  return $block
}

# Fillers and decaps are CORE SPACER in the kit's LEF, taps CORE WELLTAP
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}
