# ============================================================================
# setup.tcl : dpoa_adapter settings of speed grade 1250
# ============================================================================

source flow/dpoa_adapter/setup.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set clock_period 800.0

# ---------------------------------------------------------------------------
# Cell Vt
# ---------------------------------------------------------------------------
# Synthesis maps to LVT and RVT only.  An SLVT cell has the area of its LVT
# twin, so ABC would take it on every path.  The physical stages add SLVT,
# and repair swaps it in on the paths that miss the period.  Flops, clock
# buffers and tie cells stay in LVT, the first Vt named.
if {[info commands yosys] eq ""} {
  lappend vt_list SLVT
}
