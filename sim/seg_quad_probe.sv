// Each DAC retiming model copies its retimed sample word here, because dac_out carries only the
// marker and the top's testbench may not reach into the design.
package seg_quad_probe;

  logic [255:0] sample_word [4];

endpackage
