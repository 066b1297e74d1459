#!/usr/bin/env python3
# Bridge copy with the response data register loading every cycle

import sys

source_path, output_path = sys.argv[1], sys.argv[2]
text = open(source_path).read()

# Apply each change exactly once, so the copy follows the RTL
changes = [
    ("module itx_reg_bridge (", "module itx_reg_bridge_mutant ("),
    ("  always_ff @(posedge response_clk) begin\n"
     "    response_error <= core_rsp_error;\n"
     "    response_rdata <= core_rsp_rdata;\n"
     "  end\n",
     "  always_ff @(posedge response_clk) begin\n"
     "    response_error <= core_rsp_error;\n"
     "  end\n"
     "\n"
     "  always_ff @(posedge clk_core) begin\n"
     "    response_rdata <= core_rsp_rdata;\n"
     "  end\n"),
]

for old, new in changes:
    count = text.count(old)
    if count != 1:
        sys.exit(f"bridge_mutant: {old.splitlines()[0].strip()!r} found {count} times in {source_path}, expected 1")
    text = text.replace(old, new)

open(output_path, "w").write(text)
print(f"bridge_mutant: wrote {output_path}")
