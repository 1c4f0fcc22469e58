# Cells barred from every repair
# Only some of the flow's stages bar DONT_USE_CELLS themselves, and the bar does not carry over in
# the database, so the other stages took delay cells (HB1xp67) as repair buffers.
set_dont_use $::env(DONT_USE_CELLS)
