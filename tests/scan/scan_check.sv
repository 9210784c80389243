// Shift check of scan chains, each input bit expected out after exactly the chain's length
module scan_check #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 256
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int longest;
  bit stream [CHAINS][];

  // chain lengths, one a line
  initial begin
    string file;
    int fd;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "SCAN FAIL: no +chains file");
    end
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(fd, "%d", length[chain]) != 1 || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, file);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $fclose(fd);
  end

  // A bit that enters before posedge k must leave between posedge
  // k + length - 1 and the next one, so scan_out is sampled at each negedge
  // after the count of posedges passes the length.
  initial begin
    int cycles;
    int errors [CHAINS];
    int first_miss [CHAINS];
    bit failed;

    wait (start);
    cycles = longest + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      stream[chain] = new[cycles];
      for (int count = 0; count < cycles; count++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][count] = state[0];
      end
      errors[chain] = 0;
      first_miss[chain] = -1;
    end

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int count = 1; count <= cycles; count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (count >= length[chain] && scan_out[chain] !== stream[chain][count - length[chain]]) begin
          errors[chain]++;
          if (first_miss[chain] < 0) begin
            first_miss[chain] = count;
          end
        end
        if (count < cycles) begin
          scan_in[chain] = stream[chain][count];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d length %0d pass, %0d bits compared", chain, length[chain], cycles - length[chain] + 1);
      end else begin
        $display("SCAN chain %0d length %0d FAIL, %0d of %0d bits wrong, first after %0d shifts",
                 chain, length[chain], errors[chain], cycles - length[chain] + 1, first_miss[chain]);
        failed = 1;
      end
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
