#!/usr/bin/env python3
# Hold slack of every endpoint in the flow's timing against sign-off's, by endpoint class
# Reads the hold.tsv files that scripts/endpoint_slacks.tcl writes for the flow's view and for sign-off's
# view of one layout, and prints, for each class of the endpoints below a bound in the flow, how much less
# slack sign-off sees, and the least sign-off slack if the flow held every such endpoint at a target.

import argparse
import collections
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit("slack_offsets: FAIL: %s line %d has %d fields" % (path, number, len(fields)))
            try:
                slacks[fields[0].replace("\\", "")] = float(fields[1])
            except ValueError:
                sys.exit("slack_offsets: FAIL: %s line %d does not parse" % (path, number))
    if not slacks:
        sys.exit("slack_offsets: FAIL: %s holds no endpoint" % path)
    return slacks


def endpoint_class(pin):
    if "/" not in pin:
        return "output ports"
    instance, name = pin.rsplit("/", 1)
    if instance.endswith("u_macro"):
        return "SRAM inputs"
    return {"D": "data inputs (D)", "SCD": "scan inputs (SCD)", "GATE": "clock gate enables"}.get(name, "pin " + name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="hold.tsv of the flow's view")
    parser.add_argument("--signoff", required=True, help="hold.tsv of sign-off's view")
    parser.add_argument("--bound", type=float, default=0.3, help="flow slack below which endpoints count (ns)")
    parser.add_argument("--target", type=float, default=0.11, help="flow hold target (ns)")
    arguments = parser.parse_args()
    flow = read(arguments.flow)
    signoff = read(arguments.signoff)
    missing = [pin for pin in signoff if pin not in flow]
    if missing:
        sys.exit("slack_offsets: FAIL: %d sign-off endpoints are not in the flow's view (first %s)"
                 % (len(missing), missing[0]))
    classes = collections.defaultdict(list)
    ports = 0
    for pin, slack in signoff.items():
        if endpoint_class(pin) == "output ports":
            ports += 1
            continue
        if flow[pin] < arguments.bound:
            classes[endpoint_class(pin)].append(flow[pin] - slack)
    print("slack_offsets: %d sign-off endpoints, %d of them below %.3f ns in the flow"
          % (len(signoff), sum(len(v) for v in classes.values()), arguments.bound))
    # Sign-off times the output ports against a reference pin's clock latency, which the view of
    # scripts/endpoint_slacks.tcl does not reproduce, so they are left out here
    print("slack_offsets: %d output ports not compared: sign-off's view of their delays is not reproduced" % ports)
    for name in sorted(classes):
        offsets = sorted(classes[name])
        print("slack_offsets: %-20s %5d endpoints, flow less sign-off %+.3f to %+.3f ns, sign-off at a flow target "
              "of %.3f ns: at least %+.3f ns" % (name, len(offsets), offsets[0], offsets[-1], arguments.target,
                                                 arguments.target - offsets[-1]))


if __name__ == "__main__":
    main()
