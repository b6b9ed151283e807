# tofd_lane clock-domain crossings, scan shift mode

# Synchronizers
# While the chains shift, every flop takes SI, so the synchronizers' first
# stages capture nothing at D. Their D pins keep the functional mode's
# bound; a hold check here would only pad the crossings with buffers.
set_false_path -hold -to [get_pins {*.meta*/D}]
