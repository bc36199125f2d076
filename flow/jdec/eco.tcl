# reset pin hold buffers
# The buffers ahead of the reset synchronizers' first stages pad hold in shift mode only. The functional
# constraints cut hold on those paths, and repair under them takes the buffers out again, so they stay
# untouched through the ECO.
set_dont_touch [get_cells reset_hold*]
