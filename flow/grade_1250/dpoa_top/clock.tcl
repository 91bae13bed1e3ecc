# ============================================================================
# clock.tcl : dpoa_top register tree and trunk, grade 1250
# ============================================================================

source flow/dpoa_top/clock.tcl

# ---------------------------------------------------------------------------
# Port holds before routing
# ---------------------------------------------------------------------------
# Global route moves the tree by the routed offset of route.tcl (25 ps at
# the slow corner), and the routed tree lands there. The constraints that
# the stage reads next take this offset into the fast corner's arrival, so
# hold repair does not pad the link outputs for the unrouted tree's larger
# neighbour offset (four buffers on lnk_crd_count[1], run g1250-5).
set ::unrouted_tree_offset 25.0
