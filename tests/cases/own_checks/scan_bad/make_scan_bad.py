#!/usr/bin/env python3
# ============================================================================
# make_scan_bad.py : small span netlists with scan defects
# ============================================================================

from pathlib import Path

HERE = Path(__file__).resolve().parent

CASES = {
    "good": "eight flops on one chain, the good twin of the cases below",
    "broken_chain": "SCD of f5 tied low, so the chain breaks after f4",
    "reset_in_shift": "RESET_B of f6 from f2, so f6 clears while the chain shifts",
    "floating_input": "one input of the NAND before f2 is undriven, so its capture is unknown",
}


def netlist(case):
    lines = [
        "// " + "=" * 76,
        f"// {case}.v : {CASES[case]}",
        "// " + "=" * 76,
        "// Written by make_scan_bad.py in this folder; edit that script instead.",
        "",
        "module h2r_span (clk_core, enable, irq, rst_n, scan_en, scan_in, scan_mode, scan_out);",
        " input clk_core;",
        " input enable;",
        " output irq;",
        " input rst_n;",
        " input scan_en;",
        " input scan_in;",
        " input scan_mode;",
        " output scan_out;",
        "",
    ]
    wires = ["clk_root", "clk_gated", "q3_n", "d1", "d2", "d4", "d5", "d7", "f6_reset", "floating"]
    wires += [f"q{index}" for index in range(8)]
    lines += [f" wire {name};" for name in wires]
    lines.append("")

    # Clock tree and gate
    lines.append(" sg13g2_buf_8 clkbuf_root (.A(clk_core), .X(clk_root));")
    lines.append(" sg13g2_slgcp_1 clk_gate (.CLK(clk_root), .GATE(q0), .SCE(scan_en), .GCLK(clk_gated));")

    # Functional logic
    lines.append(" sg13g2_xor2_1 u_d1 (.A(q0), .B(q1), .X(d1));")
    nand_b = "floating" if case == "floating_input" else "q2"
    lines.append(f" sg13g2_nand2_1 u_d2 (.A(q1), .B({nand_b}), .Y(d2));")
    lines.append(" sg13g2_inv_1 u_d4 (.A(q4), .Y(d4));")
    lines.append(" sg13g2_xor2_1 u_d5 (.A(q5), .B(q4), .X(d5));")
    lines.append(" sg13g2_nor2_1 u_d7 (.A(q6), .B(q3), .Y(d7));")
    lines.append(" sg13g2_inv_1 u_q3_n (.A(q3), .Y(q3_n));")
    lines.append(" sg13g2_buf_1 u_irq (.A(q7), .X(irq));")
    lines.append(" sg13g2_and2_1 u_scan_out (.A(q7), .B(scan_mode), .X(scan_out));")
    if case == "reset_in_shift":
        lines.append(" sg13g2_and2_1 u_f6_reset (.A(q2), .B(rst_n), .X(f6_reset));")
    else:
        lines.append(" sg13g2_buf_1 u_f6_reset (.A(rst_n), .X(f6_reset));")
    if case == "broken_chain":
        lines.append(" sg13g2_tielo u_tie (.L_LO(q5_scan));")
        lines.insert(lines.index(" wire floating;") + 1, " wire q5_scan;")

    # Scan flops
    flops = [
        ("f0", "enable", "scan_in", "clk_root"),
        ("f1", "d1", "q0", "clk_root"),
        ("f2", "d2", "q1", "clk_root"),
        ("f3", "q2", "q2", "clk_root"),
        ("f4", "d4", "q3_n", "clk_gated"),
        ("f5", "d5", "q5_scan" if case == "broken_chain" else "q4", "clk_gated"),
        ("f6", "q5", "q5", "clk_gated"),
        ("f7", "d7", "q6", "clk_gated"),
    ]
    for index, (name, data, scan, clock) in enumerate(flops):
        reset = "f6_reset" if name == "f6" else "rst_n"
        lines.append(f" sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B({reset}), "
                     f".SCD({scan}), .SCE(scan_en), .Q(q{index}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


for case in CASES:
    (HERE / f"{case}.v").write_text(netlist(case))
    print(f"make_scan_bad: wrote {case}.v")
