package ofb_xprop_pkg;

  // An output fails when it is unknown while its qualifier is high or unknown.
  // A control output has no qualifier, so it fails whenever it is unknown.
  class output_monitor;

    string       names [$];
    string       qualifiers [string];
    int          widths [string];
    int unsigned samples [string];
    int unsigned unknown [string];
    int unsigned failing [string];
    realtime     first_failure [string];
    realtime     last_failure [string];
    bit [87:0]   failing_bits [string];

    function void observe(string name, logic [87:0] value, int width, string qualifier = "", logic valid = 1'b1);
      if (!samples.exists(name)) begin
        names.push_back(name);
        qualifiers[name] = qualifier;
        widths[name] = width;
        samples[name] = 0;
        unknown[name] = 0;
        failing[name] = 0;
        failing_bits[name] = '0;
      end
      samples[name]++;
      if ($isunknown(value)) begin
        unknown[name]++;
        if (valid !== 1'b0) begin
          if (failing[name] == 0) begin
            first_failure[name] = $realtime;
          end
          last_failure[name] = $realtime;
          for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
              failing_bits[name][bit_index] = 1'b1;
            end
          end
          failing[name]++;
        end
      end
    endfunction

    static function string pad(string text, int width);
      string padded;
      padded = text;
      while (padded.len() < width) begin
        padded = {padded, " "};
      end
      return padded;
    endfunction

    // one row an output, the failing bits, then the number of failing outputs
    function int unsigned report(int unsigned expected_samples);
      int unsigned failed;
      failed = 0;
      $display("%s%s samples  unknown  failing  failing from and to", pad("output", 16), pad("qualifier", 16));
      foreach (names[index]) begin
        string name;
        string span;
        name = names[index];
        span = (failing[name] != 0) ? $sformatf("%0.3f to %0.3f ns", first_failure[name], last_failure[name]) : "-";
        $display("%s%s %7d %8d %8d  %s", pad(name, 16), pad((qualifiers[name] == "") ? "control" : qualifiers[name], 16),
                 samples[name], unknown[name], failing[name], span);
        if (failing[name] != 0 || samples[name] != expected_samples) begin
          failed++;
        end
      end
      foreach (names[index]) begin
        string name;
        string bits;
        name = names[index];
        if (failing[name] == 0) begin
          continue;
        end
        bits = "";
        for (int bit_index = 0; bit_index < widths[name]; bit_index++) begin
          if (failing_bits[name][bit_index]) begin
            bits = {bits, $sformatf(" %0d", bit_index)};
          end
        end
        $display("%s unknown in bits%s", name, bits);
      end
      if (names.size() == 0) begin
        failed++;
      end
      return failed;
    endfunction

  endclass

endpackage
