// Otaru-AFC shared parameters

`ifndef AFC_PARAMS_VH
`define AFC_PARAMS_VH

// fingers per carrier, 6 to 10
`define AFC_FINGERS 8

`endif
