# h2r_top_func.sdc : stand-in view of the bad hand-off manifest
