source flow/settings.tcl
source flow/lib.tcl
read_views
read_db $::env(DATABASE)
set block [ord::get_db_block]

# one standard cell moved by one site, as a faulty copy of the database for the digest check
if {[info exists ::env(MOVE_TO)]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match u_binner.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend candidates [$inst getName]
    }
  }
  if {$candidates eq {}} { error "no placed binner cell to move" }
  set inst [$block findInst [lindex [lsort $candidates] 0]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  write_db $::env(MOVE_TO)
  puts "moved [$inst getName] [[$inst getMaster] getName] from $x $y to [expr {$x + $site_width}] $y"
  set moved [open $::env(MOVE_TO).moved w]
  puts $moved "[$inst getName] $site_width"
  close $moved
  exit
}

# every cell with its master, place and orientation, fillers and spare cells included
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
set placement [open $::env(PLACEMENT) w]
puts $placement "threads $threads"
puts $placement [join [lsort $lines] \n]
close $placement
