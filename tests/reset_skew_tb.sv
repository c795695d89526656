`timescale 1ns / 1ps

// Partitions 0 and 1 leave core reset one cycle before the top, under the
// testbench's reset_skew run: full load afterwards, and no result may be late
module reset_skew_tb;

  bittern_eap_tb bench ();

  int skewed = 0;

  // Force the two synchronizer outputs high one cycle early on every release
  initial begin
    forever begin
      @(posedge bench.rst_n);
      @(posedge bench.clk);
      #(bench.period_ns / 10.0);
      force bench.dut.u_partition0.reset_synchronizer.rst_n_out = 1'b1;
      force bench.dut.u_partition1.reset_synchronizer.rst_n_out = 1'b1;
      if (bench.dut.u_partition2.reset_synchronizer.rst_n_out === 1'b0) begin
        skewed++;
        $display("partitions 0 and 1 released one cycle before the top, release %0d", skewed);
      end else begin
        $display("ERROR: partition 2 already out of reset when partitions 0 and 1 were forced out");
      end
      @(posedge bench.clk);
      #(bench.period_ns / 10.0);
      if (bench.dut.u_partition2.reset_synchronizer.rst_n_out !== 1'b1) begin
        $display("ERROR: partition 2 not out of reset one cycle after the forced release");
        $display("BENCH FAIL");
        $finish;
      end
      release bench.dut.u_partition0.reset_synchronizer.rst_n_out;
      release bench.dut.u_partition1.reset_synchronizer.rst_n_out;
    end
  end

endmodule
