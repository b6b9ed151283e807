# Picture of a level from its DEF: cells, macros, pins, wires and the
# reserved M6 bands, without the supply mesh

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/StdCells/* true} \
  $::env(IMAGE)
