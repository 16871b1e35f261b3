#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The kit models the regular threshold only. The low and super-low flavours have the same function, so
# their models are copies under the other suffixes.
FLAVOURS = ["R", "L", "SL"]

MACROS = {
    "fakeram_256x128": (128, 256, 8),
    "fakeram7_256x256": (256, 256, 8),
    "fakeram7_2048x39": (39, 2048, 11),
}

# The kit's own macro models OR the written word into the old one, so these replace them. A write replaces
# the word, a read returns the old word, an idle cycle leaves the output unknown as the kit's models do, and
# an unknown enable, write or address spoils the whole array.
MACRO_TEMPLATE = """\
`timescale 1ns/1ps
module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits_msb}:0] rd_out;
  input      [{addr_msb}:0] addr_in;
  input                     we_in;
  input      [{bits_msb}:0] wd_in;
  input                     clk;
  input                     ce_in;

  reg [{bits_msb}:0] mem [0:{depth_last}];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in)) begin
      if (we_in !== 1'b0)
        for (int word = 0; word <= {depth_last}; word++)
          mem[word] <= 'x;
      rd_out <= 'x;
    end else begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
"""


# Each flop gets 10 ps from clock to output. The clock tree has zero delay in these runs, and without
# it a flop whose clock passes fewer buffers could update before a later-clocked flop samples it.
FLOP_OUTPUT = re.compile(r"(altos_dff\w*\s*\(int_fwire_IQN?,[^;]*;\s*buf )(\(QN?, int_fwire_IQN?\);)")


def cell_library(out_dir):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("scan_models: FLOW_HOME is not set")
    source_dir = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    text = []
    for name in CELL_FILES:
        path = source_dir / name
        if not path.is_file():
            raise SystemExit(f"scan_models: no cell model {path}")
        text.append(path.read_text())
    regular, count = FLOP_OUTPUT.subn(r"\1#(0.01) \2", "\n".join(text))
    if count == 0:
        raise SystemExit("scan_models: no flop output found to delay in the kit's models")
    if not re.search(r"\bmodule ICGx1_ASAP7_75t_R\b", regular) or not re.search(r"\bmodule SDFHx1_ASAP7_75t_R\b", regular):
        raise SystemExit("scan_models: the kit's models lack the clock gate or the scan flop")

    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in FLAVOURS:
        path = out_dir / f"asap7_cells_{flavour}.v"
        path.write_text(regular.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        paths.append(path)
    return paths


def macro_library(out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "fakeram_models.v"
    text = []
    for name, (bits, depth, address_bits) in MACROS.items():
        text.append(MACRO_TEMPLATE.format(name=name, bits_msb=bits - 1, addr_msb=address_bits - 1,
                                          depth_last=depth - 1))
    path.write_text("\n".join(text))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the models")
    parser.add_argument("--cells", action="store_true", help="also write the standard cell models")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    paths = [macro_library(out_dir)]
    if args.cells:
        paths += cell_library(out_dir)
    for path in paths:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
