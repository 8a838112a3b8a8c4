// Static crossing into the MISO register

`timescale 1ns/1ps

`define REGFILE puccoon_dic_tb.dut.u_core.u_regfile

module static_crossing_check;

  // Sources of the static crossing, as the sign-off configuration lists them
  localparam int SOURCES = 14;

  logic [127:0] source [SOURCES];
  string name [SOURCES] = '{"ctrl_enable", "irq_mask", "shadow_gain", "shadow_length", "shadow_taper",
                            "shadow_threshold", "snap_flags", "snap_commit_pending", "snap_sweep", "snap_drop",
                            "snap_short", "snap_blank", "snap_long", "snap_flagged"};

  assign source[0] = 128'(`REGFILE.ctrl_enable);
  assign source[1] = 128'(`REGFILE.irq_mask);
  assign source[2] = 128'(`REGFILE.shadow_gain);
  assign source[3] = 128'(`REGFILE.shadow_length);
  assign source[4] = 128'(`REGFILE.shadow_taper);
  assign source[5] = 128'(`REGFILE.shadow_threshold);
  assign source[6] = 128'(`REGFILE.snap_flags);
  assign source[7] = 128'(`REGFILE.snap_commit_pending);
  assign source[8] = 128'(`REGFILE.snap_sweep);
  assign source[9] = 128'(`REGFILE.snap_drop);
  assign source[10] = 128'(`REGFILE.snap_short);
  assign source[11] = 128'(`REGFILE.snap_blank);
  assign source[12] = 128'(`REGFILE.snap_long);
  assign source[13] = 128'(`REGFILE.snap_flagged);

  wire spi_sck = puccoon_dic_tb.spi_sck;
  wire spi_cs_n = puccoon_dic_tb.spi_cs_n;
  wire rst_n = puccoon_dic_tb.rst_n;

  // Hold every source from the second to the 24th rising edge of spi_sck in a frame. MISO loads
  // register bits at the falling edges after rises 8 to 23. The window opens at the second rise because
  // the snapshot lands up to three core cycles after spi_cs_n falls, which at 20 MHz can be just after
  // the first. It closes at the 24th, since a frame's own write lands within 6 core cycles of it.
  logic [127:0] held [SOURCES];
  bit watching = 1'b0;
  int rises = 0;
  int frames = 0;
  int violations = 0;

  always @(negedge spi_cs_n) rises = 0;

  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0) begin
      rises++;
      if (rises == 2 && rst_n === 1'b1) begin
        held = source;
        watching = 1'b1;
        frames++;
      end
      if (rises == 24) watching = 1'b0;
    end
  end

  // End the window early on a short frame or a reset, which the reset crossings cover
  always @(posedge spi_cs_n or negedge rst_n) watching = 1'b0;

  // Report a source that changes inside the window
  for (genvar index = 0; index < SOURCES; index++) begin : g_source
    always @(source[index]) begin
      if (watching && source[index] !== held[index]) begin
        violations++;
        $error("static crossing: u_core.u_regfile.%s changed from %0h to %0h after rising edge %0d of spi_sck",
               name[index], held[index], source[index], rises);
        held[index] = source[index];
      end
    end
  end

  final $display("static crossing: %0d frames held, %0d changes inside a frame", frames, violations);

endmodule
