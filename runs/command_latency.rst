Command latency of the maintenance engine
=========================================

The bound on a command's latency in the interface specification (Registers,
Maintenance slots) was counted from ``mgt_maint`` and then measured on a
simulation of the engine alone, at commit 783722e. The bench below drives
``mgt_maint`` with Icarus Verilog: after each reset and the table clear it
writes SWEEP and, ``d`` cycles later, one command (``d`` from 0 to 1,199,
which covers more than four sweep steps), and counts the cycles from the cycle
of the CMD write to the first cycle in which ``busy`` (STATUS.BUSY, which the
register block reads without a register) is low. Slots take precedence over
lookups at S1, so traffic does not move them and the bench drives none.

.. code-block:: text

   iverilog -g2012 -o lat.vvp lat_tb.sv rtl/mgt_maint.sv && vvp -n lat.vvp

   op 1 worst 768 cycles from the CMD write cycle to the first cycle with busy low (command 267 cycles after SWEEP)
   op 2 worst 768 cycles ...
   op 3 worst 1024 cycles ... (command 267 cycles after SWEEP)
   op 4 worst 768 cycles ...
   op 5 worst 768 cycles ...

The worst case is a command written in the cycle in which the engine chooses
the next sweep step, the tenth after the last slot of the step before: 246
cycles to the step's read slot, 256 to its write slot, 256 to each of the
command's slots, and 10 from the command's last slot until ``busy`` is low.
That is 768 cycles for ENTRY_READ, ENTRY_WRITE, BUCKET_READ and BUCKET_WRITE
and 1,024 for REFRESH, the figures the specification gives. The old sentence
that a pending command goes before the next sweep step was false in this case:
the command waits behind the whole step.

The same bench on a copy of ``mgt_maint`` with SETTLE_CYCLES at 12 in place of
8, the surviving mutant that delays STATUS.BUSY by 4 cycles
(``bench_first``), gave the same worst cases, 768 and 1,024 cycles (command
271 cycles after SWEEP): each job, sweep steps too, then ends 4 cycles later,
so the engine also chooses the next job 4 cycles later and the worst command
waits 4 cycles less for the read slot. The mutant stays within the bound, and
a check of the bound would not catch it either.

The bench, which is not part of the project's tests:

.. code-block:: systemverilog

   `timescale 1ns/1ps
   module lat_tb;
     logic clk = 0, rst_n = 0;
     logic command_start = 0; logic [2:0] command_op = 0;
     logic busy, open_, sweep_active;
     mgt_maint dut(.clk(clk), .rst_n(rst_n), .command_start(command_start), .command_op(command_op),
       .command_way(2'd1), .command_index(8'd5), .command_port(6'd3), .command_count(2'd1),
       .command_write_key(1'b1), .command_write_mh(1'b1), .command_write_age(1'b1),
       .age_enable(1'b0), .age_period(32'd0), .open(open_), .busy(busy), .sweep_active(sweep_active),
       .count_overrun(), .drain_start(), .drain_busy(1'b0), .maint_issue(), .maint_index(),
       .key_ce_e1(), .key_we_e1(), .mh_ce_e1(), .mh_we_e1(), .age_ce_e1(), .age_we_e1(), .age_from_slice_e1(),
       .stage_capture_e1(), .slice_capture_e1(), .slice_refresh_e1(), .refresh_port(), .refresh_count(),
       .source_ce_e3(), .source_we_e3(), .source_capture_e3());
     always #1 clk = ~clk;
     integer op, d, n, worst, worst_d, lat;
     initial begin
       for (op = 1; op <= 5; op++) begin
         worst = 0; worst_d = -1;
         for (d = 0; d < 1200; d++) begin
           rst_n = 0; command_start = 0; repeat (4) @(posedge clk); #0.1 rst_n = 1;
           while (!open_) @(posedge clk);
           // start a sweep, then the command d cycles later
           #0.1 command_start = 1; command_op = 3'd7; @(posedge clk); #0.1 command_start = 0;
           repeat (d) @(posedge clk);
           #0.1 command_start = 1; command_op = op[2:0]; @(posedge clk); #0.1 command_start = 0;
           // the CMD write is the cycle that just ended; count cycles until busy reads low
           lat = 1;
           while (busy) begin @(posedge clk); #0.1; lat = lat + 1; end
           if (lat > worst) begin worst = lat; worst_d = d; end
         end
         $display("op %0d worst %0d cycles from the CMD write cycle to the first cycle with busy low (command %0d cycles after SWEEP)", op, worst, worst_d);
       end
       $finish;
     end
   endmodule
