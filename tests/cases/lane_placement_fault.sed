# ----------------------------------------------------------------
# lane_placement_fault.sed: deliberate fault for the lane placement bound
# ----------------------------------------------------------------
# Swaps the names of lane 0's and lane 5's cells, their SRAMs aside, so
# that each lane's registers stand in the other's column.
/^COMPONENTS/,/^END COMPONENTS/{
/\.u_macro /!{
s/^\( *- lane_column\\\[\)0\\\]/\1swap\\]/
s/^\( *- lane_column\\\[\)5\\\]/\10\\]/
s/^\( *- lane_column\\\[\)swap\\\]/\15\\]/
}
}
