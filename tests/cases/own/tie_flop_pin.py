#!/usr/bin/env python3
# ============================================================================
# tie_flop_pin.py : netlist copy with one register's flop pin tied
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True,
                        help="register name as Yosys wrote it, without index or cell suffix")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--value", default="1'b1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Every bit of the register: "\u_mbist.running$_DFF_PN0_ " or
    # "\u_config.curve[3]$_DFFE_PN1P_ "
    name = re.escape(arguments.register)
    instance = re.compile(r"(^\s*sg13g2_\w*df\w*\s+\\" + name + r"(?:\[\d+\])?\$_\w+\s*\()(.*?)(\);)",
                          re.M | re.S)
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\([^()]*\)")

    count = 0

    def tie(match):
        nonlocal count
        body, changed = pin.subn(f".{arguments.pin}({arguments.value})", match.group(2))
        count += changed
        return match.group(1) + body + match.group(3)

    text = instance.sub(tie, text)
    if count == 0:
        sys.exit(f"tie_flop_pin: no flop of {arguments.register} with a {arguments.pin} pin in {arguments.netlist}")

    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"tie_flop_pin: {arguments.pin} of {count} flops of {arguments.register} tied to "
          f"{arguments.value} in {arguments.output}")


if __name__ == "__main__":
    main()
