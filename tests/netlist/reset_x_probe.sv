module reset_x_probe #(
  parameter int    WIDTH = 1,
  parameter string LABEL = ""
) (
  input logic [WIDTH-1:0] value
);

  string names [WIDTH];
  bit    seen [WIDTH];

  // one name a bit of the label, first name for the top bit
  initial begin
    int bit_index = WIDTH - 1;
    string word = "";
    for (int i = 0; i <= LABEL.len(); i++) begin
      if (i == LABEL.len() || LABEL[i] == " ") begin
        if (word != "" && bit_index >= 0) begin
          names[bit_index] = word;
          bit_index--;
        end
        word = "";
      end
      else begin
        word = {word, LABEL.substr(i, i)};
      end
    end
    if (bit_index != -1) begin
      $error("probe %m: label %s does not name %0d bits", LABEL, WIDTH);
    end
    reset_x_tb.probes++;
  end

  always @(reset_x_tb.sample) begin
    if (reset_x_tb.armed) begin
      reset_x_tb.probe_samples++;
      for (int i = WIDTH - 1; i >= 0; i--) begin
        if ($isunknown(value[i]) && !seen[i]) begin
          seen[i] = 1'b1;
          reset_x_tb.report_x($sformatf("%m"), names[i]);
        end
      end
    end
  end

endmodule
