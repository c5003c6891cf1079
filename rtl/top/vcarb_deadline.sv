// Isochronous deadline status

module vcarb_deadline
  import vcarb_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             ctl_phase,

  input  logic [3:0]       iso_late,
  input  logic [3:0]       dh_valid,
  input  logic [3:0][1:0]  dh_vc,
  input  logic [3:0][15:0] dh_age,

  input  logic [3:0]       late_flag_clear,
  input  logic [3:0]       late_count_clear,
  input  logic [3:0]       iso_maxlat_clear,
  input  logic [3:0]       irq_enable,
  input  logic             irq_force,

  output logic [3:0]       late_flag,
  output logic [3:0][15:0] late_count,
  output logic [3:0][15:0] iso_maxlat,
  output logic             irq
);

  logic [3:0]       iso_late_q;
  logic [3:0]       iso_dispatch_q;
  logic [3:0][15:0] dh_age_q;
  logic [3:0]       flag_clear;
  logic [3:0]       count_clear;
  logic [3:0]       maxlat_clear;
  logic [3:0]       late_flag_q;
  logic [3:0][15:0] late_count_q;
  logic [3:0][15:0] maxlat_q;
  logic             irq_q;

  // Register the partition pulses and VC3 dispatches
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      iso_late_q <= '0;
      iso_dispatch_q <= '0;
    end else begin
      iso_late_q <= iso_late;
      for (int n = 0; n < NUM_PORT; n++) begin
        iso_dispatch_q[n] <= dh_valid[n] && dh_vc[n] == 2'd3;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int n = 0; n < NUM_PORT; n++) begin
      if (dh_valid[n]) begin
        dh_age_q[n] <= dh_age[n];
      end
    end
  end

  // Act on each control-domain write once, in its first core cycle
  assign flag_clear = ctl_phase ? 4'b0000 : late_flag_clear;
  assign count_clear = ctl_phase ? 4'b0000 : late_count_clear;
  assign maxlat_clear = ctl_phase ? 4'b0000 : iso_maxlat_clear;

  // Count late entries and keep the flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      late_flag_q <= '0;
      late_count_q <= '0;
    end else begin
      for (int n = 0; n < NUM_PORT; n++) begin
        late_flag_q[n] <= iso_late_q[n] || (late_flag_q[n] && !flag_clear[n]);
        if (count_clear[n]) begin
          late_count_q[n] <= {15'h0, iso_late_q[n]};
        end else if (iso_late_q[n] && late_count_q[n] != 16'hFFFF) begin
          late_count_q[n] <= late_count_q[n] + 16'd1;
        end
      end
    end
  end

  // Keep the largest VC3 age at header return
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      maxlat_q <= '0;
    end else begin
      for (int n = 0; n < NUM_PORT; n++) begin
        if (maxlat_clear[n]) begin
          maxlat_q[n] <= iso_dispatch_q[n] ? dh_age_q[n] : 16'h0;
        end else if (iso_dispatch_q[n] && dh_age_q[n] > maxlat_q[n]) begin
          maxlat_q[n] <= dh_age_q[n];
        end
      end
    end
  end

  // Raise the interrupt for enabled flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(late_flag_q & irq_enable) || irq_force;
    end
  end

  assign late_flag = late_flag_q;
  assign late_count = late_count_q;
  assign iso_maxlat = maxlat_q;
  assign irq = irq_q;

endmodule
