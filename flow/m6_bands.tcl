# Reserved M6 bands of the lane: centre and height as fractions of its height
set m6_bands {{0.166667 0.111111} {0.5 0.111111} {0.833333 0.111111}}
