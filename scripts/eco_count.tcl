# ==========================================================================
# eco_count.tcl : cells an ECO added or moved, against the limit
# ==========================================================================
# BEFORE_DB=build/fbwc_ingress/6_final.odb AFTER_DB=build/rev_b/fbwc_ingress/6_final.odb \
#   LIMIT=400 openroad -no_init -exit scripts/eco_count.tcl
# Exits with 1 over the limit, and with 2 when a database cannot be read.

proc read_block {path} {
  if {![file readable $path]} {
    puts "eco_count: cannot read $path"
    exit 2
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Fill and decap cells are placed again around every change, so they are
# counted apart and not against the limit.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set before [read_block $::env(BEFORE_DB)]
set after  [read_block $::env(AFTER_DB)]
set limit  [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 400}]

set places {}
foreach inst [$before getInsts] {
  if {![is_fill $inst]} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

set added   {}
set moved   {}
set resized {}
set fill    0
foreach inst [$after getInsts] {
  if {[is_fill $inst]} {
    incr fill
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $places $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  dict unset places $name
}
set removed [dict keys $places]

set count [expr {[llength $added] + [llength $moved]}]
puts [format "eco_count: %d added, %d moved, %d resized in place, %d removed, %d fill and decap cells" \
  [llength $added] [llength $moved] [llength $resized] [llength $removed] $fill]
foreach {label names} [list added $added moved $moved removed $removed] {
  foreach name [lrange [lsort $names] 0 19] {
    puts "  $label $name"
  }
}
if {$count > $limit} {
  puts "FAIL  eco_cells  $count cells added or moved (at most $limit)"
  exit 1
}
puts "PASS  eco_cells  $count cells added or moved (at most $limit)"
