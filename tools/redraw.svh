// poppy's call that draws the two-state part (--two-state-module) again from a seed
`define REDRAW_STATE(seed) $poppy_redraw(seed)
