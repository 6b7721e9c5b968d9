#!/usr/bin/env python3
# Deliberately faulty inputs for the self-tests of the project's own checks

import argparse
import os
import sys

PORTS = """  input core_clk;
  input core_rst_n;
  input ref_clk;
  input ref_rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
"""


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"bad_inputs: wrote {path}")


def vt_mix(folder):
    """Ten cells, four of them SLVT: 40% against 35%."""
    cells = ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_L"] * 5 + ["BUFx2_ASAP7_75t_R"]
    body = "".join(f"  {cell} u_cell{index} (.A(a), .Y(y{index}));\n" for index, cell in enumerate(cells))
    wires = "".join(f"  wire y{index};\n" for index in range(len(cells)))
    write(os.path.join(folder, "slvt_heavy.v"), f"module slvt_heavy(a);\n  input a;\n{wires}{body}endmodule\n")
    write(os.path.join(folder, "unreadable.v"), "module unreadable(a);\n  input a;\n  always @(a) begin end\nendmodule\n")


def gds(folder):
    """A GDS with one M8 strap over M7, and one with no shapes."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("m8_strap")
    top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 10000, 400))
    top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 10000, 400))
    os.makedirs(folder, exist_ok=True)
    layout.write(os.path.join(folder, "m8_strap.gds"))
    empty = db.Layout()
    empty.create_cell("empty")
    empty.write(os.path.join(folder, "empty.gds"))
    print(f"bad_inputs: wrote {folder}/m8_strap.gds and {folder}/empty.gds")


def scan(folder):
    """Eight hand-made chains of SDFH flops, with buffers and inverters on the way, and two broken copies."""
    flops = []
    lines = []
    chains = []
    nets = []
    for index in range(8):
        clock = "ref_clk" if index == 7 else "core_clk"
        length = index + 2
        names = [f"chain{index}_flop{position}" for position in range(length)]
        chains.append(f"{index} " + " ".join(names))
        previous = f"scan_in[{index}]"
        if index == 5:
            nets.append(f"chain{index}_in")
            lines.append(f"  BUFx2_ASAP7_75t_L chain{index}_buffer (.A({previous}), .Y(chain{index}_in));")
            previous = f"chain{index}_in"
        for position, name in enumerate(names):
            output = f"{name}_qn"
            nets.append(output)
            flops.append(f"  SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(1'b0), .SE(scan_enable), .SI({previous}),"
                         f" .QN({output}));")
            previous = output
            if index == 2 and position == 0:
                nets.append(f"{name}_inverted")
                lines.append(f"  INVx1_ASAP7_75t_SL {name}_inverter (.A({output}), .Y({name}_inverted));")
                previous = f"{name}_inverted"
        if index == 6:
            lines.append(f"  INVx2_ASAP7_75t_L chain{index}_out (.A({previous}), .Y(scan_out[{index}]));")
        else:
            lines.append(f"  assign scan_out[{index}] = {previous};")
    wires = "".join(f"  wire {net};\n" for net in nets) + "  wire scan_enable;\n"
    body = "\n".join(flops + lines)
    good = (f"module scan_selftest(core_clk, core_rst_n, ref_clk, ref_rst_n, scan_en, test_mode, scan_in, scan_out);\n"
            f"{PORTS}{wires}  BUFx4_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(scan_enable));\n{body}\nendmodule\n")
    write(os.path.join(folder, "good.v"), good)
    write(os.path.join(folder, "chains.txt"), "\n".join(chains) + "\n")
    broken_link = good.replace(".SI(chain4_flop2_qn)", ".SI(chain4_flop1_qn)")
    write(os.path.join(folder, "broken_link.v"), broken_link)
    broken_clock = good.replace("SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(core_clk)", "SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(1'b0)")
    write(os.path.join(folder, "broken_clock.v"), broken_clock)
    if broken_link == good or broken_clock == good:
        raise SystemExit("bad_inputs: a broken copy came out unchanged")


def four_state(folder):
    """A top with the right ports whose out_valid comes from a flop that no reset reaches."""
    text = """module catamarca_rae(core_clk, core_rst_n, ref_clk, ref_rst_n, in_valid, in_ready, in_data, in_keep, in_sid,
    in_last, out_valid, out_ready, out_data, out_keep, out_sid, out_sor, out_eor, desc_valid, desc_data, desc_credit,
    scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ref_clk;
  input ref_rst_n;
  input in_valid;
  output in_ready;
  input [255:0] in_data;
  input [31:0] in_keep;
  input [9:0] in_sid;
  input in_last;
  output out_valid;
  input out_ready;
  output [255:0] out_data;
  output [31:0] out_keep;
  output [9:0] out_sid;
  output out_sor;
  output out_eor;
  output desc_valid;
  output [63:0] desc_data;
  input desc_credit;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire clk;
  wire held;
  ICGx1_ASAP7_75t_L \\u_root_gate.u_cell  (.CLK(core_clk), .ENA(core_rst_n), .SE(scan_en), .GCLK(clk));
  DFFHQNx1_ASAP7_75t_L \\u_egress.valid_q  (.CLK(clk), .D(held), .QN(held));
  assign out_valid = held;
  assign in_ready = core_rst_n;
  assign out_data = 256'b0;
  assign out_keep = 32'b0;
  assign out_sid = 10'b0;
  assign out_sor = 1'b0;
  assign out_eor = 1'b0;
  assign desc_valid = 1'b0;
  assign desc_data = 64'b0;
  assign scan_out = 8'b0;
endmodule
"""
    write(os.path.join(folder, "unreset_output.v"), text)


def power(folder):
    """A three-cell netlist whose idle activity equals its full-load activity."""
    netlist_text = """module power_selftest(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(core_clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(core_clk), .D(n2), .QN(q));
endmodule
"""
    toggle = "(T0 500000) (T1 500000) (TX 0) (TC {})"
    pins = {"r1": {"CLK": 2000, "D": 200, "QN": 200}, "i1": {"A": 200, "Y": 200},
            "r2": {"CLK": 2000, "D": 200, "QN": 200}}
    instances = ""
    for name, nets in pins.items():
        entries = " ".join(f"({pin} {toggle.format(count)})" for pin, count in nets.items())
        instances += f"    (INSTANCE {name} (NET {entries}))\n"
    saif = f"""(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000000)
(INSTANCE power_replay_tb
  (INSTANCE dut
    (NET (core_clk {toggle.format(2000)}) (d {toggle.format(200)}) (q {toggle.format(200)}))
{instances}  )
)
)
"""
    write(os.path.join(folder, "power_selftest.v"), netlist_text)
    write(os.path.join(folder, "busy.saif"), saif)
    write(os.path.join(folder, "power_selftest.sdc"), "create_clock -name core_clk -period 1000 [get_ports core_clk]\n")
    write(os.path.join(folder, "design.json"), '{"macros": [], "clocks": [{"port": "core_clk", "period_ns": 1.0}]}\n')


HANDOFF_TABLE = """# Pins of handoff_selftest in 6_final.odb, in um
die 0 0 20 10
pin a_in SIGNAL INPUT M5 4.992 0 5.016 0.2
pin b_out SIGNAL OUTPUT M4 19.8 4.032 20 4.056
pin c_in SIGNAL INPUT M4 0 6.048 0.2 6.072
pin VDD POWER INOUT M7 2.16 1 2.704 9
pin VDD POWER INOUT M7 12.96 1 13.504 9
pin VSS GROUND INOUT M7 7.56 1 8.104 9
strap VDD M7 2.16 1 2.704 9
strap VDD M7 12.96 1 13.504 9
strap VSS M7 7.56 1 8.104 9
strap VSS M7 17.28 3 17.824 7
"""

HANDOFF_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_selftest
  FOREIGN handoff_selftest 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.2 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 4.032 20 4.056 ;
    END
  END b_out
  PIN c_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.048 0.2 6.072 ;
    END
  END c_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.16 1 2.704 9 ;
        RECT  12.96 1 13.504 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  7.56 1 8.104 9 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT  0 0 20 10 ;
      LAYER M7 ;
        RECT  0 0 20 10 ;
  END
END handoff_selftest

END LIBRARY
"""

HANDOFF_PIN_ORDER = """# Pin order of handoff_selftest
# edge  index  pin              layer          x          y
east       1  b_out            M4       19.900      4.044
south      1  a_in             M5        5.004      0.100
west       1  c_in             M4        0.100      6.060
"""

HANDOFF_LIBERTY = """library (handoff_selftest_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("handoff_selftest") {
    area : 200.000 
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
        cell_fall(scalar) {
          values("110.00000");
        }
      }
    }
    pin("a_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-50.00000");
        }
        fall_constraint(scalar) {
          values("-48.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("70.00000");
        }
        fall_constraint(scalar) {
          values("71.00000");
        }
      }
    }
    pin("b_out") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("200.00000,204.00000,212.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("10.00000,14.00000,22.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("190.00000,193.00000,199.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("9.00000,12.00000,18.00000");
        }
      }
    }
  }
}
"""

HANDOFF_PORT_TIMING = """# Port timing of handoff_selftest, mode func, corner slow, in ps
corner slow
mode func
load b_out 3
setup a_in clk rise -50.000
setup a_in clk fall -48.000
hold a_in clk rise 70.000
hold a_in clk fall 71.000
clock_to_output b_out clk rise 204.400 196.400
clock_to_output b_out clk fall 193.200 186.200
"""


def handoff(folder):
    """A three-pin block: its pin table, abstract, pin order, model and port timing, and a faulty copy of each."""
    table = os.path.join(folder, "final_pins.txt")
    write(table, HANDOFF_TABLE)
    write(os.path.join(folder, "good.lef"), HANDOFF_LEF)
    moved = HANDOFF_LEF.replace("RECT  19.8 4.032 20 4.056", "RECT  19.8 4.176 20 4.2")
    write(os.path.join(folder, "moved_pin.lef"), moved)
    bare = HANDOFF_LEF.replace("        RECT  12.96 1 13.504 9 ;\n", "")
    write(os.path.join(folder, "bare_strap.lef"), bare)
    # A full-height strap with no pin in the database either
    unpinned = HANDOFF_TABLE.replace("pin VDD POWER INOUT M7 12.96 1 13.504 9\n", "")
    write(os.path.join(folder, "unpinned_strap.txt"), unpinned)
    m8 = HANDOFF_LEF.replace("      LAYER M7 ;\n        RECT  0 0 20 10 ;", "      LAYER M8 ;\n        RECT  0 0 20 10 ;")
    write(os.path.join(folder, "m8_obstruction.lef"), m8)
    write(os.path.join(folder, "good_pin_order.txt"), HANDOFF_PIN_ORDER)
    swapped = HANDOFF_PIN_ORDER.replace("a_in             M5        5.004", "a_in             M5        5.148")
    write(os.path.join(folder, "moved_pin_order.txt"), swapped)
    write(os.path.join(folder, "good.lib"), HANDOFF_LIBERTY)
    early = HANDOFF_LIBERTY.replace("(handoff_selftest_func_slow)", "(handoff_selftest_func_slow_min)") \
        .replace('values("200.00000,204.00000,212.00000")', 'values("192.00000,196.00000,204.00000")') \
        .replace('values("190.00000,193.00000,199.00000")', 'values("183.00000,186.00000,192.00000")')
    write(os.path.join(folder, "good_min.lib"), early)
    loaded = HANDOFF_LIBERTY.replace("      capacitance : 0.2;", "      capacitance : 20.0;")
    write(os.path.join(folder, "pin_load.lib"), loaded)
    write(os.path.join(folder, "port_timing.txt"), HANDOFF_PORT_TIMING)
    off = HANDOFF_LIBERTY.replace('values("-48.00000")', 'values("-43.00000")')
    write(os.path.join(folder, "setup_off.lib"), off)
    unread = HANDOFF_LIBERTY.replace("    pin(\"b_out\") {", "    pin(\"b_out\") {\n      direction = output;")
    write(os.path.join(folder, "unreadable.lib"), unread)
    missing = HANDOFF_PORT_TIMING + "load c_out 3\nclock_to_output c_out clk rise 150.000 150.000\n"
    write(os.path.join(folder, "extra_path.txt"), missing)
    if len({HANDOFF_LEF, moved, bare, m8}) != 4 or swapped == HANDOFF_PIN_ORDER or unpinned == HANDOFF_TABLE \
            or len({HANDOFF_LIBERTY, off, unread, loaded}) != 4 or early.count("00000") != HANDOFF_LIBERTY.count("00000") \
            or len({HANDOFF_LIBERTY, early}) != 2:
        raise SystemExit("bad_inputs: a faulty copy came out unchanged")


def main():
    makers = {"vt": vt_mix, "gds": gds, "scan": scan, "four-state": four_state, "power": power,
              "handoff": handoff}
    parser = argparse.ArgumentParser(description="Write faulty inputs for a check's self-test")
    parser.add_argument("check", choices=sorted(makers))
    parser.add_argument("folder")
    arguments = parser.parse_args()
    makers[arguments.check](arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
