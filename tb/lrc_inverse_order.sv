// Inverse load order checks

module lrc_inverse_order (
  input logic clk,
  input logic rst,
  input logic job_valid,
  input logic job_ready,
  input logic [5:0] job_flags,
  input logic [7:0] job_erasures,
  input logic step_valid,
  input logic step_first,
  input logic step_last,
  input logic step_swap,
  input logic [3:0] step_checks,
  input logic syn_valid,
  input logic syn_first,
  input logic syn_last,
  input logic inv_load_go,
  input logic inv_load_done
);

  // Number the jobs that load an inverse, and tag each pass and syndrome group with its job
  int jobs_taken = 0;
  int pass_job = 0;
  int group_job = 0;
  bit group_open = 1'b0;
  int groups_due [$];
  int goes = 0;
  int loads_done = 0;

  // Sample in the middle of each cycle, where every input holds the value of that cycle
  always @(negedge clk) begin
    if (rst !== 1'b0) begin
      jobs_taken = 0;
      pass_job = 0;
      group_job = 0;
      group_open = 1'b0;
      groups_due.delete();
      goes = 0;
      loads_done = 0;
    end else begin

      // Count the jobs that load an inverse
      if (job_valid === 1'b1 && job_ready === 1'b1 && job_flags[4:0] == 5'd0 && job_erasures != 8'd0) jobs_taken++;

      // Queue a syndrome group for every pass that ends
      if (step_valid === 1'b1 && step_first === 1'b1 && step_swap === 1'b1) pass_job = jobs_taken;
      if (step_valid === 1'b1 && step_last === 1'b1 && step_checks != 4'd0) groups_due.push_back(pass_job);

      // Count the loads that have started, this cycle's included
      if (inv_load_go === 1'b1) goes++;

      // Check that a group arrives only after its own inverse is loaded
      if (syn_valid === 1'b1 && syn_first === 1'b1) begin
        if (groups_due.size() == 0) begin
          $error("inverse order: a syndrome group arrived with no pass ended");
        end else begin
          group_job = groups_due.pop_front();
          group_open = 1'b1;
          assert (loads_done >= group_job)
            else $error("inverse order: a syndrome of stripe %0d arrived with %0d inverses loaded", group_job, loads_done);
        end
      end

      // Check that the next load starts only after the last syndrome of the stripe before it
      if (syn_valid === 1'b1 && group_open) begin
        assert (goes <= group_job)
          else $error("inverse order: a syndrome of stripe %0d arrived after load %0d had started", group_job, goes);
      end

      if (syn_valid === 1'b1 && syn_last === 1'b1) group_open = 1'b0;
      if (inv_load_done === 1'b1) loads_done++;
    end
  end

endmodule

bind ilminster_lrc lrc_inverse_order u_inverse_order (
  .clk(core_clk),
  .rst(core_rst),
  .job_valid(job_valid),
  .job_ready(job_ready),
  .job_flags(job.flags[5:0]),
  .job_erasures(job.erasures),
  .step_valid(step_valid),
  .step_first(step_first),
  .step_last(step_last),
  .step_swap(step_swap),
  .step_checks(step_checks),
  .syn_valid(syn_valid),
  .syn_first(syn_first),
  .syn_last(syn_last),
  .inv_load_go(inv_load_go),
  .inv_load_done(inv_load_done)
);
