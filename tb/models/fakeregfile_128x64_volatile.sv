// =============================================================================
// fakeregfile_128x64_volatile.sv : SRAM model option, read data not held
// =============================================================================

// Listed ahead of fakeregfile_128x64.sv in one compilation
`define FAKEREGFILE_128X64_VOLATILE
