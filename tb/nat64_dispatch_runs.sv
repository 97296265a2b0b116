// Dispatch request runs
module nat64_dispatch_runs (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] sent
);

  // The idle-slot rule acts once a slice has taken this many requests in a row
  localparam int RULE_RUN = 15;

  int run [4] = '{0, 0, 0, 0};
  int longest [4] = '{0, 0, 0, 0};

  // Count each slice's requests in consecutive cycles
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n !== 1'b1 || sent[k] !== 1'b1) begin
        run[k] = 0;
      end else begin
        run[k]++;
        if (run[k] > longest[k]) begin
          longest[k] = run[k];
        end
        a_run_below_rule: assert (run[k] < RULE_RUN)
          else $error("assertion a_run_below_rule: slice %0d took %0d requests in a row", k, run[k]);
      end
    end
  end

  final begin
    $display("longest request runs by slice: %0d %0d %0d %0d", longest[0], longest[1], longest[2], longest[3]);
  end

endmodule

bind dispatch nat64_dispatch_runs u_runs (
  .clk(clk),
  .rst_n(rst_n),
  .sent(sent)
);
