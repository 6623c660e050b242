  // Where the copies may part
  always @* begin
    if (\gold.forward_hit  != \mutant.forward_hit )
      assert (reset_last);
    if (\gold.forward_data  != \mutant.forward_data )
      assert (reset_before);
    if (reset_last)
      assert (!\gold.write_valid );
  end
