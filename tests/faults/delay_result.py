#!/usr/bin/env python3
# ======================================================================
# delay_result.py    deliberate test bug: result path two cycles late
# ======================================================================

import re
import sys
from pathlib import Path

# Two register stages go between the lanes and the result packer, as a
# retiming pass on the long route to the east port might add them. The
# results stay correct and arrive two core cycles later.
top = Path("rtl/gemv_slice.sv")
text = top.read_text()

stages = """
  logic [LANES-1:0]       res_valid_late [2];
  logic [LANES-1:0][15:0] res_data_late  [2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      res_valid_late[0] <= '0;
      res_valid_late[1] <= '0;
    end else begin
      res_valid_late[0] <= res_valid;
      res_valid_late[1] <= res_valid_late[0];
    end
    res_data_late[0] <= res_data;
    res_data_late[1] <= res_data_late[0];
  end

  result_packer #("""

text, placed = re.subn(r"\n  result_packer #\(", stages, text, count=1)
text, joined = re.subn(r"\.res_valid    \(res_valid\),\n    \.res_data     \(res_data\),",
                       ".res_valid    (res_valid_late[1]),\n    .res_data     (res_data_late[1]),", text, count=1)
if placed != 1 or joined != 1:
    sys.exit("delay_result: the result packer's instance was not found in rtl/gemv_slice.sv")
top.write_text(text)
print("delay_result: two register stages put between the lanes and the result packer")
