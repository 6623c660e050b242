  // Where the copies may part
  always @* begin
    if (reset_last)
      assert (!\gold.u_xbar_return.read_valid  && !\gold.u_xbar_return.result_valid );
    if (reset_before)
      assert (!\gold.u_xbar_return.result_valid );
  end
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_part
      always @* begin
        if (\gold.u_xbar_return.rt_thr [part*26 +: 26] != \mutant.u_xbar_return.rt_thr [part*26 +: 26])
          assert (!\gold.u_xbar_return.rt_valid [part]);
      end
    end
  endgenerate
  always @* begin
    if (\gold.gen_decide[0].u_decide.operand_limit  != \mutant.gen_decide[0].u_decide.operand_limit )
      assert (!\gold.gen_decide[0].u_decide.operand_valid );
    if (\gold.gen_decide[1].u_decide.operand_limit  != \mutant.gen_decide[1].u_decide.operand_limit )
      assert (!\gold.gen_decide[1].u_decide.operand_valid );
    if (\gold.gen_decide[2].u_decide.operand_limit  != \mutant.gen_decide[2].u_decide.operand_limit )
      assert (!\gold.gen_decide[2].u_decide.operand_valid );
    if (\gold.gen_decide[3].u_decide.operand_limit  != \mutant.gen_decide[3].u_decide.operand_limit )
      assert (!\gold.gen_decide[3].u_decide.operand_valid );
    if (\gold.gen_decide[0].u_decide.product_limit  != \mutant.gen_decide[0].u_decide.product_limit )
      assert (!\gold.gen_decide[0].u_decide.product_valid );
    if (\gold.gen_decide[1].u_decide.product_limit  != \mutant.gen_decide[1].u_decide.product_limit )
      assert (!\gold.gen_decide[1].u_decide.product_valid );
    if (\gold.gen_decide[2].u_decide.product_limit  != \mutant.gen_decide[2].u_decide.product_limit )
      assert (!\gold.gen_decide[2].u_decide.product_valid );
    if (\gold.gen_decide[3].u_decide.product_limit  != \mutant.gen_decide[3].u_decide.product_limit )
      assert (!\gold.gen_decide[3].u_decide.product_valid );
  end
