# Slice views

set cell_flavors {R L SL}
set kit_macros {fakeram_256x128 fakeregfile_128x64}
set block_abstracts {}
set block_models {}
set constraint_files {constraints/nat64_slice.func.sdc}
