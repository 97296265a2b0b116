# Kit and macro abstracts

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology and the cells of each threshold flavor
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Read the macros of this level
foreach macro $kit_macros {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}

source flow/scripts/liberty.tcl
