// Integrated clock gate of the kit, read as a box by the miter script
module sky130_fd_sc_hd__sdlclkp_4 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
endmodule
