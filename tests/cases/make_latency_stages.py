#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_latency_stages.py : netlist copy with stages added in the sample pipeline
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Put a string of flops into the D input of one pipeline register.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_rotator.ri_sum_s7[0]")
    parser.add_argument("--stages", type=int, default=9)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The register's own statement
    match = re.search(r"\n\s*sg13g2_\w+ \\" + re.escape(args.register) + r"\$\S*\s+\(([^;]*)\);", text)
    if not match:
        sys.exit(f"register {args.register} not found")
    body = match.group(1)
    data = re.search(r"\.D\((\\\S+ |[^()\s]+)\)", body)
    clock = re.search(r"\.CLK\((\\\S+ |[^()\s]+)\)", body)
    if not data or not clock:
        sys.exit(f"register {args.register} has no D or CLK pin")

    # The added flops, the last one driving the register's D
    names = [f"latency_case_stage_{index}" for index in range(1, args.stages + 1)]
    added = [f" wire {name};" for name in names]
    source = data.group(1).strip()
    for name in names:
        added.append(f" sg13g2_dfrbpq_1 {name}_reg (.CLK({clock.group(1).strip()} ), .D({source} ), "
                     f".RESET_B(1'b1), .Q({name}));")
        source = name
    new_body = body[:data.start()] + f".D({names[-1]})" + body[data.end():]
    text = text[:match.start(1)] + new_body + text[match.end(1):]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.stages} stages added before {args.register}")


if __name__ == "__main__":
    main()
