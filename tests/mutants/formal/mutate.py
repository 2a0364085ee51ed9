#!/usr/bin/env python3
"""Writes the mutated copies of the RTL that the miters in this folder compare with rtl/.

    python3 tests/mutants/formal/mutate.py MUTANT OUT

Each mutant is the change that sign-off reports for it (mutants/mutants.csv), made in a copy with
the module renamed (suffix _m) so that both versions can stand in one miter. Every replacement
must match exactly once, so a change in rtl/ that moves the mutated text stops the script.
"""
import pathlib
import sys

RTL = pathlib.Path('rtl')

# module copies: (source, module, renamed instances inside it)
CORNER = ('partition/hpce_corner.sv', 'hpce_corner', [])
WRITEBACK = ('partition/hpce_writeback.sv', 'hpce_writeback', [('hpce_corner u_corner', 'hpce_corner_m u_corner')])

MUTANTS = {
    # top 15: rtl/partition/hpce_corner.sv:60, bit 3 of the first XOR inverted for k = 3 (u_partition2)
    '15': [
        CORNER + ([(
            "corner[k] <= corner[k] ^ (column_a & {BCH_BITS{parity_a[k]}}) ^ (column_b & {BCH_BITS{parity_b[k]}});",
            "corner[k] <= (corner[k] ^ (column_a & {BCH_BITS{parity_a[k]}}) ^ ((k == 3) ? 18'h8 : 18'h0))"
            " ^ (column_b & {BCH_BITS{parity_b[k]}});  // mutant 15")],),
        WRITEBACK + ([],),
    ],
    # partition 1: rtl/partition/hpce_corner.sv:38, heads[75] inverted in arm A of the parity_b mux
    '1': [
        CORNER + ([(
            "parity_b <= first_pair ? heads[PARITY_BITS +: PARITY_BITS] : heads[3*PARITY_BITS +: PARITY_BITS];",
            "parity_b <= first_pair ? heads[PARITY_BITS +: PARITY_BITS]"
            " : (heads[3*PARITY_BITS +: PARITY_BITS] ^ 19'h40000);  // mutant 1")],),
        WRITEBACK + ([],),
    ],
    # top 23: rtl/top/hpce_revision.sv:24, high[1] stuck at 1 in '(VERSION & high) | (~VERSION & low)'
    '23': [
        ('top/hpce_revision.sv', 'hpce_revision', [], [(
            "  assign version = (VERSION & high) | (~VERSION & low);",
            "  assign version = (VERSION & (high | 4'b0010)) | (~VERSION & low);  // mutant 23")]),
    ],
    # top 100: rtl/partition/hpce_writeback.sv:38, clearing stuck at 1 as the condition of
    # 'else if (clearing)' in the logic of ready alone
    '100': [
        ('partition/hpce_writeback.sv', 'hpce_writeback', [], [
            ("      clearing <= 1'b1;\n      ready <= 1'b0;\n      step <= '0;",
             "      clearing <= 1'b1;\n      step <= '0;"),
            ("        clearing <= 1'b0;\n        ready <= 1'b1;\n        step <= '0;",
             "        clearing <= 1'b0;\n        step <= '0;"),
            ("  assign done = busy && step == 10'(LAST_STEP);",
             "  // mutant 100: ready set at step 127 whether or not the clearing run is on\n"
             "  always_ff @(posedge clk) begin\n"
             "    if (!rst_n) begin\n"
             "      ready <= 1'b0;\n"
             "    end else if (step == 10'(CHUNK_BITS - 1)) begin\n"
             "      ready <= 1'b1;\n"
             "    end\n"
             "  end\n\n"
             "  assign done = busy && step == 10'(LAST_STEP);"),
        ]),
    ],
    # top 108: rtl/partition/hpce_frame_control.sv:89, 'state[engine_pointer] == PASS' stuck at 1 in the
    # logic of engine_count (u_partition3), which then also counts outside the pass
    '108': [
        ('partition/hpce_frame_control.sv', 'hpce_frame_control', [], [(
            "      end else if (state[engine_pointer] == PASS) begin\n        engine_count <= engine_count + 10'd1;",
            "      end else begin  // mutant 108\n        engine_count <= engine_count + 10'd1;")]),
    ],
}


def copy(source, module, instances, replacements, out):
    text = (RTL / source).read_text()
    changes = [(f'module {module}', f'module {module}_m')] + instances + replacements
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f'{source}: the text to change stands {text.count(old)} times, not once: {old!r}')
        text = text.replace(old, new)
    (out / f'{module}_m.sv').write_text(text)


def partition_inputs(out):
    """Mutant 6: the input registers of hpce_partition, verbatim, and one SRAM wrapper with its macro cut out."""
    text = (RTL / 'partition/hpce_partition.sv').read_text()
    block = text[text.index('  // input registers'):text.index('  // control is held in reset')]
    ports = ('  input  logic clk, rst_n, in_valid, in_last, out_start, bist_mode, bist_ce, bist_we,\n'
             '  input  logic bist_data, bist_check, bist_clear,\n'
             '  input  logic [255:0] in_data,\n  input  logic [7:0] bist_addr\n')
    old = "      bist_ce_q <= 1'b0;"
    if block.count(old) != 1:
        sys.exit('hpce_partition.sv: the reset of bist_ce_q moved')
    for name, body in (('partition_inputs', block),
                       ('partition_inputs_m', block.replace(old, "      bist_ce_q <= 1'b1;  // mutant 6"))):
        (out / f'{name}.sv').write_text(
            f'// the input registers of hpce_partition, taken from rtl/partition/hpce_partition.sv\n'
            f'module {name} (\n{ports});\n  localparam int BEAT_BITS = 256;\n{body}endmodule\n')
    sram = (RTL / 'common/hpce_sram.sv').read_text()
    start = sram.index('  fakeram_256x128 u_macro (')
    end = sram.index(');', start) + 2
    sram = sram.replace(sram[start:end], '  // the macro is cut out: its pins are compared, its read data is an input')
    sram = sram.replace('module hpce_sram (', 'module sram_cut (\n  input  logic [127:0] macro_rdata_in,')
    sram = sram.replace('  logic [127:0] macro_rdata;', '  logic [127:0] macro_rdata;\n  assign macro_rdata = macro_rdata_in;')
    (out / 'sram_cut.sv').write_text(sram)


def main():
    mutant, out = sys.argv[1], pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    if mutant == '6':
        partition_inputs(out)
        return
    if mutant == '108_lane':
        return  # both lanes are the RTL's; the miter frees the counts outside their valid cycles
    for source, module, instances, replacements in MUTANTS[mutant]:
        copy(source, module, instances, replacements, out)


if __name__ == '__main__':
    main()
