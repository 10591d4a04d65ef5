# SETUP REPAIR WITH IDEAL CLOCKS
# repair_design buffers a net only up to the design's 320 ps slew limit. That left coef_ready 255 ps
# short on its way to the output register's 403 load selects (top-place-13a), so setup is repaired
# here, before the tree, where the bus interface must meet its budget with ideal clocks. The margin
# covers detailed placement, which took 2.5 ps from a repair without one (top-place-13b).
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
