#!/usr/bin/env python3
import argparse
import pathlib

LATE_CLOCK = """*SPEF "IEEE 1481-1998"
*DESIGN "late_clock"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk_8

*D_NET *1 20.0
*CONN
*I delay_8:Y O
*I late_flop:CLK I
*CAP
1 *1 20.0
*RES
*END
"""


def main():
    parser = argparse.ArgumentParser(description="Write the parasitics of the clock check's bad cases.")
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # one clock net loaded far beyond the tree's budget, and a file with nothing in it
    (folder / "late_clock.spef").write_text(LATE_CLOCK)
    (folder / "empty.spef").write_text("")


if __name__ == "__main__":
    main()
