#!/usr/bin/env python3
# Wrapper that instantiates cta_top by its ports

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gate"))
from netlist import NetlistError, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="write a wrapper module around cta_top with the same ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--name", default="cta_wrapper")
    arguments = parser.parse_args()
    try:
        block = read_netlist(arguments.netlist)["cta_top"]
    except (NetlistError, KeyError) as error:
        print(f"readback: FAIL no cta_top in {arguments.netlist}: {error}")
        return 1

    lines = [f"module {arguments.name} ({', '.join(block.ports)});"]
    for port in block.ports:
        width = block.widths.get(port)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {block.directions[port]}{bus} {port};")
    connections = ",\n    ".join(f".{port}({port})" for port in block.ports)
    lines.append(f"  cta_top u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"readback: wrote {arguments.output} with {len(block.ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
