#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # TOP MODULE PORTS
    header = re.search(rf"^module {re.escape(args.top)} ?\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"equiv: no module {args.top} in {args.netlist}")
    body_end = text.index("endmodule", header.end())
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]

    # Keep each removed output as a wire, so that its driver still has a net.
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"equiv: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)};",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {args.top}")

    port_list = ",\n    ".join(ports)
    text = f"{text[:header.start()]}module {args.top} ({port_list});{body}{text[body_end:]}"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"equiv: {args.out} written without {', '.join(args.remove_port) or 'no port'}")


if __name__ == "__main__":
    main()
