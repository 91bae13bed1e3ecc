# ============================================================================
# hold_paths.tcl : fast-corner hold paths through sampled hold-repair cells
# ============================================================================
# Run by scripts/hold_paths.sh in a flow session of the level (BLOCK_DIR,
# OUT_DIR, SDC and, at the top, HARD_VIEWS set as for the flow's own
# stages). Reads the final database with its extracted parasitics and the
# flow's constraints, which leave scan_en free as the flow's repairs saw
# it, and reports the worst hold path through the input of each cell that
# SAMPLES lists (lines 'SAMPLE group="G" cell=C' from scripts/hold_cells.tcl).
# HOLD_PATHS_SESSION = flow loads the slow and fast corners together, as
# the flow's repair sessions do, so that the constraints take their slow
# figures; fast loads the fast corner alone, as sign-off does.
# ============================================================================

source [file dirname [info script]]/../flow/lib/backend.tcl
set ::clock_tree_built 1
set session $::env(HOLD_PATHS_SESSION)
if {$session eq "fast"} {
  set ::env(SIGNOFF_ROLE) fast
  set corners fast
} elseif {$session eq "flow"} {
  set corners $timing_corners
} else {
  puts "HOLDPATHS-ERROR HOLD_PATHS_SESSION must be flow or fast, not $session"
  exit 1
}
read_db $out_dir/6_final.odb
read_corner_views $corners
read_spef $out_dir/6_final.spef
read_sdc $::env(SDC)

set handle [open $::env(SAMPLES)]
set lines [split [read $handle] \n]
close $handle
set reported 0
foreach line $lines {
  if {![regexp {^SAMPLE group="([^"]+)" cell=(\S+)} $line -> group cell]} continue
  puts "=== GROUP $group CELL $cell"
  report_checks -path_delay min -through [get_pins $cell/A] -format full_clock_expanded \
    -digits 1 -fields {fanout}
  incr reported
}
puts "HOLDPATHS session $session reported $reported"
