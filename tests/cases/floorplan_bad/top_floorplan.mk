# ============================================================================
# top_floorplan.mk : the top's outline of release 1.0, 2,686 x 3,078 um
# ============================================================================
# Written by hand from release 1.0's top plan. The die is not square, so the
# floorplan check must fail on it.
export DIE_AREA  = 0 0 2686.000 3078.000
export CORE_AREA = 340.320 340.200 2345.760 2736.720
