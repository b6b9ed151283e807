# tofd_lane clock-domain crossings, scan shift mode

# The shift mode also stands for the capture cycle, in which the Gray
# registers, the lane-ready flag and the bridge toggles feed their
# synchronizers' first stages on scan_clk. Those D pins are therefore timed
# for hold like every other, and this mode has no crossing exception.
