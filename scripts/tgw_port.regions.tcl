# ============================================================================
# tgw_port.regions.tcl : planned regions of the partition's units
# ============================================================================

set map_columns 12
set map_rows    8

# Local density limit of the placed partition.
set max_bin_density 0.90

# Unit, region as fractions of the core (x0 y0 x1 y1), share of its flops
# that must lie inside.
set planned_regions {
  {u_deskew     0.00 0.00 0.50 0.50 0.75}
  {u_eb         0.00 0.00 0.50 0.50 0.75}
  {u_link_rx    0.00 0.00 0.67 1.00 0.75}
  {u_ingress    0.00 0.00 0.67 1.00 0.75}
  {u_egress     0.50 0.00 1.00 1.00 0.75}
  {u_link_tx    0.50 0.00 1.00 1.00 0.75}
  {u_retry      0.50 0.00 1.00 1.00 0.75}
}
