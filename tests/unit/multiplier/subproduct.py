#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# subproduct.py  Sub-product lane multiplier generator
# ----------------------------------------------------------------------------
# Writes a drop-in fpc_lane.sv with one of four multiplier forms: the plain
# signed product, or 4x4 sub-products as a truth table ("table"), as constant
# tables ("constant") or as 4x4 products ("operator").
import argparse
import pathlib

BANNER = "// " + "-" * 76


def signed4(value):
    return value - 16 if value & 8 else value


def table_function(name, width, left_signed, right_signed):
    lines = [f"  function automatic logic [{width - 1}:0] {name}(input logic [3:0] left, input logic [3:0] right);",
             "    case ({left, right})"]
    for left in range(16):
        for right in range(16):
            a = signed4(left) if left_signed else left
            b = signed4(right) if right_signed else right
            product = (a * b) & ((1 << width) - 1)
            lines.append(f"      8'h{left:x}{right:x}: {name} = {width}'h{product:0{(width + 3) // 4}x};")
    lines.append(f"      default: {name} = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


def constant_function(name, width, left_signed, right_signed):
    # Packed table, entry {left, right} at bits 8*{left, right}, written from
    # the top entry down
    table = name.upper()
    values = []
    for left in range(16):
        for right in range(16):
            a = signed4(left) if left_signed else left
            b = signed4(right) if right_signed else right
            values.append(f"8'h{(a * b) & 0xFF:02x}")
    values.reverse()
    lines = [f"  localparam logic [256*{width}-1:0] {table} = {{"]
    for row in range(16):
        end = "," if row < 15 else ""
        lines.append("    " + ", ".join(values[16 * row:16 * row + 16]) + end)
    lines.append("  };")
    lines.append("")
    lines.append(f"  function automatic logic [{width - 1}:0] {name}(input logic [3:0] left, input logic [3:0] right);")
    lines.append(f"    {name} = {table}[{width}*{{left, right}} +: {width}];")
    lines.append("  endfunction")
    return lines


def operator_function(name, width, left_signed, right_signed):
    left = "$signed({left[3], left})" if left_signed else "$signed({1'b0, left})"
    right = "$signed({right[3], right})" if right_signed else "$signed({1'b0, right})"
    return [f"  function automatic logic [{width - 1}:0] {name}(input logic [3:0] left, input logic [3:0] right);",
            f"    {name} = {width}'({left} * {right});",
            "  endfunction"]


PLAIN_MULTIPLY = [
    "  function automatic logic [15:0] multiply(input logic [7:0] left, input logic [7:0] right);",
    "    multiply = 16'($signed(left) * $signed(right));",
    "  endfunction",
]

SUBPRODUCT_MULTIPLY = [
    "  function automatic logic [15:0] multiply(input logic [7:0] left, input logic [7:0] right);",
    "    logic [15:0] packed_row;",
    "    logic [15:0] cross_left;",
    "    logic [15:0] cross_right;",
    "    packed_row  = {high_high(left[7:4], right[7:4]), low_low(left[3:0], right[3:0])};",
    "    cross_left  = 16'($signed(low_high(left[3:0], right[7:4]))) << 4;",
    "    cross_right = 16'($signed(low_high(right[3:0], left[7:4]))) << 4;",
    "    multiply    = packed_row + cross_left + cross_right;",
    "  endfunction",
]

NOTE = [
    "// Written by tests/unit/multiplier/subproduct.py --style {style}.",
    "//",
    "// Each signed 8x8 product is split at the nibble, with the upper nibble",
    "// signed and the lower one unsigned:",
    "//   a*b = 256*(ah*bh) + al*bl + 16*(al*bh + ah*bl)",
    "// ah*bh and al*bl fill the two bytes of one row without overlap, so three",
    "// rows remain (\"Multipliers: comparison of Fourier transformation based",
    "// method and Synopsys design technique\", Sections 3 and 5).",
]

BLOCK_NOTE = {
    "table": "// The 4x4 sub-products are truth tables.",
    "constant": "// The 4x4 sub-products are constant tables.",
    "operator": "// The 4x4 sub-products are 4x4 signed products.",
}


def lane(style):
    lines = [BANNER, "// fpc_lane.sv  Complex multiply lane", BANNER]
    if style != "plain":
        lines += [line.format(style=style) for line in NOTE]
        lines.append(BLOCK_NOTE[style])
    lines += ["module fpc_lane (",
              "  input  logic        clk,",
              "  input  logic [7:0]  ipt_i,",
              "  input  logic [7:0]  ipt_q,",
              "  input  logic [7:0]  sts_i,",
              "  input  logic [7:0]  sts_q,",
              "  output logic [16:0] re,",
              "  output logic [16:0] im",
              ");",
              ""]
    if style == "plain":
        lines += PLAIN_MULTIPLY
    else:
        block = {"table": table_function, "constant": constant_function, "operator": operator_function}[style]
        lines += ["  // ==========================================================================",
                  "  // Sub-products",
                  "  // =========================================================================="]
        lines += block("low_low", 8, False, False)
        lines.append("")
        lines += block("low_high", 8, False, True)
        lines.append("")
        lines += block("high_high", 8, True, True)
        lines.append("")
        lines += ["  // ==========================================================================",
                  "  // Signed 8x8 product",
                  "  // =========================================================================="]
        lines += SUBPRODUCT_MULTIPLY
    lines += [
        "",
        "  logic signed [15:0] product_ii;",
        "  logic signed [15:0] product_qq;",
        "  logic signed [15:0] product_qi;",
        "  logic signed [15:0] product_iq;",
        "  logic signed [16:0] sum_re;",
        "  logic signed [16:0] sum_im;",
        "",
        "  // ==========================================================================",
        "  // Products",
        "  // ==========================================================================",
        "  always_ff @(posedge clk) begin",
        "    product_ii <= multiply(ipt_i, sts_i);",
        "    product_qq <= multiply(ipt_q, sts_q);",
        "    product_qi <= multiply(ipt_q, sts_i);",
        "    product_iq <= multiply(ipt_i, sts_q);",
        "  end",
        "",
        "  // ==========================================================================",
        "  // Conjugate sums",
        "  // ==========================================================================",
        "  always_ff @(posedge clk) begin",
        "    sum_re <= 17'(product_ii) + 17'(product_qq);",
        "    sum_im <= 17'(product_qi) - 17'(product_iq);",
        "  end",
        "",
        "  assign re = sum_re;",
        "  assign im = sum_im;",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="directory for fpc_lane.sv")
    parser.add_argument("--style", choices=("plain", "table", "constant", "operator"), required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "fpc_lane.sv").write_text(lane(args.style))


if __name__ == "__main__":
    main()
