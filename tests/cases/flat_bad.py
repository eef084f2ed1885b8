"""Generates a small two-level design that misses setup inside every lane, for check-flat-timing to reject.

Run by 'make check-flat-timing-selftest' as python3 tests/cases/flat_bad.py DIR. It writes DIR/grd_top and
DIR/grd_lane, each with final.v and parasitics for both corners, and DIR/top.sdc and DIR/lane.sdc. Each lane
has a chain of 120 buffers between its input and output registers, longer than the 8.70 ns period.
"""

import sys
from pathlib import Path

BUFFERS = 120
SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "generated"
*VENDOR "tests/cases/flat_bad.py"
*PROGRAM "tests/cases/flat_bad.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET {net} 0.002
*CONN
{conn}
*CAP
1 {net} 0.002
*END
"""
NETS = {
    "grd_lane": ("n0", "*I in_reg:Q O\n*I delay0:A I"),
    "grd_top": ("din", "*P din I\n*I launch_reg:D I"),
}


def flop(name, clock, data, output):
    return "  sg13g2_dfrbpq_1 %s (.CLK(%s), .D(%s), .RESET_B(high), .Q(%s));" % (name, clock, data, output)


def lane():
    lines = ["module grd_lane (clk, d, q);", "  input clk;", "  input d;", "  output q;", "  wire high;"]
    lines += ["  wire n%d;" % index for index in range(BUFFERS + 1)]
    lines.append("  sg13g2_tiehi tie (.L_HI(high));")
    lines.append(flop("in_reg", "clk", "d", "n0"))
    lines += ["  sg13g2_buf_1 delay%d (.A(n%d), .X(n%d));" % (index, index, index + 1) for index in range(BUFFERS)]
    lines.append(flop("out_reg", "clk", "n%d" % BUFFERS, "q"))
    return "\n".join(lines + ["endmodule", ""])


def top():
    lines = ["module grd_top (clk, din, dout);", "  input clk;", "  input din;", "  output [3:0] dout;",
             "  wire high;", "  wire launch;", "  wire [3:0] back;", "  sg13g2_tiehi tie (.L_HI(high));",
             flop("launch_reg", "clk", "din", "launch")]
    for index in range(4):
        lines.append("  grd_lane u_lane%d (.clk(clk), .d(launch), .q(back[%d]));" % (index, index))
        lines.append(flop("capture%d_reg" % index, "clk", "back[%d]" % index, "dout[%d]" % index))
    return "\n".join(lines + ["endmodule", ""])


def main():
    folder = Path(sys.argv[1])
    for level, text in (("grd_lane", lane()), ("grd_top", top())):
        (folder / level).mkdir(parents=True, exist_ok=True)
        (folder / level / "final.v").write_text(text)
        for corner in ("slow", "fast"):
            net, connections = NETS[level]
            (folder / level / ("%s.spef" % corner)).write_text(SPEF.format(design=level, net=net, conn=connections))
    clock = "create_clock -name clk -period 8.70 [get_ports clk]\nset_clock_uncertainty -setup 0.26 [get_clocks clk]\n"
    (folder / "top.sdc").write_text(clock + "set_input_delay 0 -clock clk [get_ports din]\n"
                                    "set_output_delay 0 -clock clk [get_ports dout*]\n")
    (folder / "lane.sdc").write_text(clock + "set_input_delay 5.22 -clock clk [get_ports d]\n"
                                     "set_output_delay 5.22 -clock clk [get_ports q]\n")


if __name__ == "__main__":
    main()
