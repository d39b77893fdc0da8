  // macro enables

  // The macro models count every enabled cycle. The counts restart when core_rst_n rises, because the
  // macros keep their contents through reset and no sweep clears them afterwards.
  always @(posedge core_rst_n) dru_macro_count_pkg::start();

  task automatic report_macro_enables(bit idle);
    int expected[string];
    int found[string];
    string macro;
    expected["fakeram7_64x256"] = 6;
    expected["fakeram_256x128"] = 1;
    expected["fakeregfile_32x46"] = 3;
    expected["fakeregfile_64x64"] = 1;
    foreach (dru_macro_count_pkg::path[i]) begin
      macro = dru_macro_count_pkg::macro[i];
      found[macro] = found.exists(macro) ? found[macro] + 1 : 1;
      $display("macro %s %s: enabled %0d, reads %0d, writes %0d", dru_macro_count_pkg::path[i], macro,
               dru_macro_count_pkg::enabled[i], dru_macro_count_pkg::reads[i], dru_macro_count_pkg::writes[i]);
      if (idle && dru_macro_count_pkg::enabled[i] != 0) begin
        mismatch($sformatf("idle: %s enabled %0d times after core_rst_n rose", dru_macro_count_pkg::path[i],
                           dru_macro_count_pkg::enabled[i]));
      end
    end
    foreach (expected[name]) begin
      if (!found.exists(name) || found[name] != expected[name]) begin
        mismatch($sformatf("%0d %s models counted, expected %0d", found.exists(name) ? found[name] : 0, name,
                           expected[name]));
      end
    end
  endtask
