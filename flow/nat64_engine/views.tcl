# Top views

set cell_flavors {R L SL}
set kit_macros {fakeram7_256x256 fakeregfile_64x64}
set slice_views [expr {[info exists ::env(LAYOUT_SLICE_VIEWS)] ? $::env(LAYOUT_SLICE_VIEWS) : [file join $build_root nat64_slice views]}]
set block_abstracts [list [file join $slice_views nat64_slice.lef]]
set block_models [list [file join $slice_views nat64_slice_$corner_view.lib]]
set constraint_files {constraints/nat64_engine.func.sdc}
