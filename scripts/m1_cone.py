#!/usr/bin/env python3
"""Metal revision 1 of the final drop on release 1.1's routed final drop.

cone: finds, in the released netlist and DEF, the nets that carry the changed logic's inputs
      (register outputs, ports and the old next-state nets of irq and apb_prdata[5]) and writes
      the changed cone as Verilog over them, and the masters of the start's spare groups, for a
      synthesis restricted to those masters.
bind: binds each cell of the synthesized cone to a free spare cell near its connections, joins
      the spare flip-flops to a nearby pclk leaf and writes the connection edits, the binding
      and the nets whose pins change.
"""

import argparse
import json
import math
import re
import sys

HIGH_LAYER = re.compile(r"^(M[6-9]|VIA[5-9]\d|via[5-8]_\d.*)$")
SPARE_NAME = re.compile(r"^spare_g(\d\d)_(\w+)$")
CENTRE = (186.0, 62.0)   # the APB registers and the status snapshot, um

# INPUTS OF THE CHANGED CONE
# name: (kind, source, width); kind q is a register's output (the QN pin of its flip-flop),
# port an input port, d the old next state at a register's D pin, net a net of the released
# netlist that carries the inverse of the signal. The start is fixed by its checksum, so its
# net names are too.
# A signal with one port bit for each use (uses > 1) is taken at each use from the nearest
# net of its buffer tree, so that no spare cell drives a long, heavily loaded wire.
INPUTS = {
    "snap": ("q", "u_apb_regs.u_status_crossing.snap_csi_drop[{i}]$_DFFE_PP_", 16),
    "snapshot_new": ("q", "u_apb_regs.u_status_crossing.snapshot_new$_DFF_P_", 1),
    "reference_valid": ("q", "u_apb_regs.reference_valid$_DFFE_PP_", 1),
    "pready": ("q", "u_apb_regs.apb_pready$_DFF_P_", 1),
    "write_target": ("q", "u_apb_regs.write_target[{i}]$_DFFE_PP_", 4),
    "apb_rst_n": ("net", "_052365_", 20),   # the AND of the reset mux, inverted
    "psel": ("port", "apb_psel", 1),
    "penable": ("port", "apb_penable", 1),
    "pwrite": ("port", "apb_pwrite", 1),
    "paddr": ("port", "apb_paddr[{i}]", 12),
    "pwdata5": ("port", "apb_pwdata[5]", 1),
    "irq_old": ("d", "u_apb_regs.irq$_DFF_P_", 1),
    "prdata5_old": ("d", "u_apb_regs.apb_prdata[5]$_DFFE_PP_", 1),
}
PER_USE = {"apb_rst_n"}

# Registers whose D pin takes the new next state
RELOADED = {"irq_new": "u_apb_regs.irq$_DFF_P_", "prdata5_new": "u_apb_regs.apb_prdata[5]$_DFFE_PP_"}

CONE_LOGIC = """
  // ACCESS
  wire access_write = psel && penable && pready && pwrite;
  wire decode = psel && !(penable && pready);
  wire target_status = write_target == 4'd7;
  wire target_enable = write_target == 4'd8;

  // SNAPSHOT STROBE
  // The strobe's only net is the snapshot register's output, and each group holds one OAI22,
  // so the reference bits lie 20 to 40 um apart. Eight spare buffers repeat the strobe, two
  // bits each, to keep its slew within the limit.
  wire [7:0] strobe_n;
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_0 (.A(snapshot_new_net), .Y(strobe_n[0]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_1 (.A(snapshot_new_net), .Y(strobe_n[1]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_2 (.A(snapshot_new_net), .Y(strobe_n[2]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_3 (.A(snapshot_new_net), .Y(strobe_n[3]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_4 (.A(snapshot_new_net), .Y(strobe_n[4]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_5 (.A(snapshot_new_net), .Y(strobe_n[5]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_6 (.A(snapshot_new_net), .Y(strobe_n[6]));
  (* keep *) BUFx2_ASAP7_75t_L u_strobe_7 (.A(snapshot_new_net), .Y(strobe_n[7]));

  // REFERENCE AND BIT 5
  reg [15:0] last_csi_drop;
  reg irq_status_5;
  reg irq_enable_5;
  wire set_5 = snapshot_new && reference_valid && (snap != last_csi_drop);
  wire clear_5 = access_write && target_status && pwdata5;
  integer i;

  always @(posedge pclk) begin
    for (i = 0; i < 16; i = i + 1)
      last_csi_drop[i] <= apb_rst_n[i] && (!strobe_n[i / 2] ? snap[i] : last_csi_drop[i]);
    irq_status_5 <= apb_rst_n[16] && ((irq_status_5 && !clear_5) || set_5);
    irq_enable_5 <= apb_rst_n[17] && ((access_write && target_enable) ? pwdata5 : irq_enable_5);
  end

  // NEXT STATES OF irq AND apb_prdata[5]
  wire read_status = paddr == 12'h034;
  wire read_enable = paddr == 12'h038;
  assign irq_new = irq_old || (apb_rst_n[18] && irq_status_5 && irq_enable_5);
  assign prdata5_new = prdata5_old ||
      (apb_rst_n[19] && decode && !pwrite && ((read_status && irq_status_5) || (read_enable && irq_enable_5)));
"""


def read_netlist(path):
    """Flat Verilog as written by the layout tool: instances with named pin connections."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"m1_cone: unparsed statement: {statement[:80]}")
        master, name, pins_text = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    return instances


def read_def(path):
    """Component places (um), die and the nets that hold wires or vias on M6 and above."""
    places = {}
    high_nets = set()
    net_layers = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                              int(match.group(4)) / 1000.0)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    net_layers[current] = set()
                if current is not None:
                    for token in line.split():
                        if HIGH_LAYER.match(token):
                            high_nets.add(current)
                        if re.match(r"^M\d$", token):
                            net_layers[current].add(token)
    return places, high_nets, net_layers


def build_graph(instances):
    drivers, loads = {}, {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "L", "H", "CON", "SN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def equivalents(start, polarity, instances, loads):
    """Nets that carry the same signal through buffers and inverters, with their polarity."""
    found = {start: polarity}
    queue = [start]
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if pin != "A" or not re.match(r"^(BUF|HB\d|INV)", master):
                continue
            out = instances[name][1].get("Y")
            if out is None or out in found:
                continue
            found[out] = found[net] ^ master.startswith("INV")
            queue.append(out)
    return found


def net_place(net, drivers, loads, places):
    points = []
    if net in drivers and drivers[net][0] in places:
        points.append(places[drivers[net][0]][1:])
    for name, _ in loads.get(net, []):
        if name in places:
            points.append(places[name][1:])
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cone(args):
    instances = read_netlist(args.netlist)
    places, high_nets, _ = read_def(args.def_file)
    masters = sorted({master for name, (master, _, _) in places.items()
                      if SPARE_NAME.match(name) and not master.startswith("TIE")})
    if not masters:
        raise SystemExit(f"m1_cone: {args.def_file} holds no spare cells")
    drivers, loads = build_graph(instances)
    chosen = {}
    report = []
    for name, (kind, source, width) in INPUTS.items():
        per_use = name in PER_USE
        for index in range(1 if per_use else width):
            source_name = source.format(i=index)
            bit = f"{name}[{index}]" if width > 1 else name
            if kind == "q":
                if source_name not in instances:
                    raise SystemExit(f"m1_cone: register {source_name} is not in the netlist")
                start, polarity = instances[source_name][1]["QN"], True
            elif kind == "net":
                if source_name not in drivers:
                    raise SystemExit(f"m1_cone: net {source_name} is not in the netlist")
                start, polarity = source_name, True
            elif kind == "port":
                start, polarity = source_name, False
            else:
                start, polarity = instances[source_name][1]["D"], False
            candidates = equivalents(start, polarity, instances, loads) if kind != "d" else {start: False}
            scored = []
            for net, inverted in candidates.items():
                # A port reaches logic only through its input buffer.
                if net.startswith("clknet") or kind == "port" and net == source_name:
                    continue
                points = net_place(net, drivers, loads, places)
                if not points:
                    continue
                # A net with wires on M6 and above can take a load only as a branch.
                score = min(distance(point, CENTRE) for point in points) + (20.0 if net in high_nets else 0.0)
                scored.append((score, net, inverted))
            if not scored:
                raise SystemExit(f"m1_cone: no placed net carries {bit} ({source_name})")
            best = min(scored)
            if per_use:
                # Every net of the buffer tree in the polarity that most of them have
                inverted = sum(1 for item in scored if item[2]) * 2 > len(scored)
                nets = sorted(net for _, net, pol in scored if pol == inverted)
                for use in range(width):
                    chosen[f"{name}[{use}]"] = {"nets": nets, "inverted": inverted, "source": source_name}
                report.append(f"{name + '[*]':18s} {len(nets)} nets of the tree, {'inverted' if inverted else 'true'}")
                continue
            chosen[bit] = {"nets": [best[1]], "inverted": best[2], "source": source_name}
            report.append(f"{bit:18s} {best[1]:28s} {'inverted' if best[2] else 'true':8s} {best[0]:6.1f} um from the centre")
    # CONE
    ports = ["input pclk"]
    assigns = []
    for name, (kind, source, width) in INPUTS.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"input {vector}{name}_net")
        assigns.append(f"  wire {vector}{name};")
        for index in range(width):
            bit = f"{name}[{index}]" if width > 1 else name
            net_bit = f"{name}_net[{index}]" if width > 1 else f"{name}_net"
            assigns.append(f"  assign {bit} = {'~' if chosen[bit]['inverted'] else ''}{net_bit};")
    ports += [f"output {name}" for name in RELOADED]
    with open(args.verilog, "w") as stream:
        stream.write("// Generated by scripts/m1_cone.py from the released final drop's netlist; do not edit.\n")
        stream.write("module m1_cone (\n  " + ",\n  ".join(ports) + "\n);\n\n")
        stream.write("\n".join(assigns) + "\n")
        stream.write(CONE_LOGIC)
        stream.write("\nendmodule\n")
    json.dump(chosen, open(args.inputs, "w"), indent=1, sort_keys=True)
    print("\n".join(report))
    with open(args.masters, "w") as stream:
        stream.write("\n".join(masters) + "\n")
    print(f"m1_cone: {len(masters)} spare masters: {' '.join(masters)}")


def read_cone(path):
    instances = read_netlist(path)
    text = open(path).read()
    return instances, text


def bind(args):
    instances = read_netlist(args.netlist)
    places, high_nets, _ = read_def(args.def_file)
    drivers, loads = build_graph(instances)
    chosen = json.load(open(args.inputs))
    cone_cells, _ = read_cone(args.cone)
    # Cone port nets: name_net[i] in the cone -> the chosen design net
    port_net = {}
    for bit, info in chosen.items():
        base, _, rest = bit.partition("[")
        port_net[f"{base}_net" + (f"[{rest}" if rest else "")] = info["nets"]
    for name, register in RELOADED.items():
        port_net[name] = None
    # SPARES
    spares = {}
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match and not master.startswith("TIE"):
            spares.setdefault(master, []).append((name, x, y))
    used = {}
    # CONE NETS
    cell_nets = {}
    for cell, (master, pins) in cone_cells.items():
        if master not in spares:
            raise SystemExit(f"m1_cone: cone cell {cell} is a {master}, which no spare group holds")
        cell_nets[cell] = pins
    net_points = {}
    for nets in port_net.values():
        for design in nets or []:
            net_points[design] = net_place(design, drivers, loads, places)
    def fixed_points(net, point=None):
        if net in port_net:
            design = port_net[net]
            if design is None:
                return [places[RELOADED[net]][1:]]
            if len(design) == 1 or point is None:
                return net_points[design[0]] if len(design) == 1 else []
            # One of a tree's nets: the nearest pin of the nearest net
            return [min((p for name in design for p in net_points[name]), key=lambda p: distance(p, point))]
        return []
    def nearest_net(net, point):
        design = port_net[net]
        return min(design, key=lambda name: (min(distance(p, point) for p in net_points[name]), name))
    net_cells = {}
    for cell, pins in cell_nets.items():
        for pin, net in pins.items():
            if net == "pclk":
                continue
            net_cells.setdefault(net, set()).add(cell)
    position = {}
    def cost(cell, point):
        total = 0.0
        for pin, net in cell_nets[cell].items():
            if net == "pclk":
                continue
            points = list(fixed_points(net, point))
            points += [position[other] for other in net_cells[net] if other != cell and other in position]
            if not points:
                continue
            xs = [p[0] for p in points] + [point[0]]
            ys = [p[1] for p in points] + [point[1]]
            before_x = [p[0] for p in points]
            before_y = [p[1] for p in points]
            total += (max(xs) - min(xs) + max(ys) - min(ys)) - (max(before_x) - min(before_x) + max(before_y) - min(before_y))
        return total
    # Greedy in the order of the most fixed connections, then swaps while they shorten the wires.
    order = sorted(cell_nets, key=lambda cell: -sum(len(fixed_points(net)) for net in cell_nets[cell].values() if net != "pclk"))
    free = {master: list(cells) for master, cells in spares.items()}
    for cell in order:
        master = cone_cells[cell][0]
        options = [spare for spare in free[master]]
        if not options:
            raise SystemExit(f"m1_cone: no free {master} left for {cell}")
        best = min(options, key=lambda spare: (cost(cell, spare[1:]) + 0.01 * distance(spare[1:], CENTRE), spare[0]))
        free[master].remove(best)
        used[cell] = best
        position[cell] = best[1:]
    for _ in range(8):
        moved = 0
        for cell in order:
            master = cone_cells[cell][0]
            current = used[cell]
            here = cost(cell, current[1:])
            best = None
            for spare in free[master]:
                gain = here - cost(cell, spare[1:])
                if gain > 0.5 and (best is None or gain > best[0]):
                    best = (gain, spare)
            if best:
                free[master].remove(best[1])
                free[master].append(current)
                used[cell] = best[1]
                position[cell] = best[1][1:]
                moved += 1
        if not moved:
            break
    # CLOCK LEAVES
    leaves = {}
    for net, net_loads in loads.items():
        if re.match(r"^clknet_leaf_\d+_pclk$", net) and net not in high_nets:
            points = [places[name][1:] for name, _ in net_loads if name in places]
            leaves[net] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    # EDITS
    edits = []
    binding = []
    new_nets = set()
    changed = set()
    def design_net(net, point):
        if net in port_net:
            if port_net[net] is None:
                return f"eco_m1_{net}"
            return nearest_net(net, point)
        return f"eco_m1_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
    for cell in sorted(used):
        spare, x, y = used[cell]
        master, pins = cone_cells[cell]
        for pin, old_net in instances[spare][1].items():
            changed.add(old_net)
        for pin, net in sorted(pins.items()):
            if net == "pclk":
                leaf = min(leaves, key=lambda name: distance(leaves[name], (x, y)))
                target = leaf
            else:
                target = design_net(net, (x, y))
            if target.startswith("eco_m1_"):
                new_nets.add(target)
            edits.append(f"connect {spare} {pin} {target}")
            changed.add(target)
        for pin in instances[spare][1]:
            if pin not in pins:
                raise SystemExit(f"m1_cone: pin {pin} of {spare} has no connection in the cone")
        binding.append((spare, master, cell, x, y))
    for name, register in RELOADED.items():
        old = instances[register][1]["D"]
        edits.append(f"connect {register} D eco_m1_{name}")
        changed.update([old, f"eco_m1_{name}"])
        new_nets.add(f"eco_m1_{name}")
    # Revision tie pair of metal bit 0: the read path moves from the low cell to the high one.
    low = instances["u_apb_regs.u_metal_bit0.u_low"][1]["L"]
    high = instances["u_apb_regs.u_metal_bit0.u_high"][1]["H"]
    edits.append(f"connect u_apb_regs.u_metal_bit0.u_high H {low}")
    edits.append(f"connect u_apb_regs.u_metal_bit0.u_low L {high}")
    changed.update([low, high])
    # NETS TO ROUTE
    # A net that loses a pin is routed again whole. A net that only gains pins keeps its wires,
    # and a branch joins the new pins to the existing pin nearest to them (the anchor).
    pins_before = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            pins_before.setdefault(net, set()).add((name, pin))
    pins_after = {net: set(pins) for net, pins in pins_before.items()}
    for line in edits:
        _, inst, pin, net = line.split()
        old_net = instances[inst][1].get(pin)
        if old_net is not None:
            pins_after[old_net].discard((inst, pin))
        pins_after.setdefault(net, set()).add((inst, pin))
    # A net with wires on M6 and above that loses a pin is cut at that pin instead: the vias
    # onto the pin go, and the rest of its wires stay.
    chosen_anchors = {}
    for line in open(args.anchors):
        words = line.split()
        if words and not words[0].startswith("#"):
            chosen_anchors[words[0]] = (words[1], words[2])
    reroute, branches, cuts = [], [], []
    for net in sorted(changed):
        before = pins_before.get(net, set())
        after = pins_after.get(net, set())
        if not before or before - after and net not in high_nets:
            reroute.append(net)
            continue
        for inst, pin in sorted(before - after):
            if pin in ("Y", "QN", "H", "L"):
                raise SystemExit(f"m1_cone: {net} would lose its driver but has wires on M6 and above")
            cuts.append((net, inst, pin))
        before = before & after
        added = sorted(after - before)
        if not added:
            continue
        points = [places[inst][1:] for inst, _ in added]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        # The driver's output pin is long enough for a second access beside the one it has;
        # a port's net takes its nearest load.
        anchors = [(inst, pin) for inst, pin in sorted(before)
                   if inst in places and not SPARE_NAME.match(inst) and pin in ("Y", "QN")]
        if not anchors:
            anchors = [(inst, pin) for inst, pin in sorted(before) if inst in places and not SPARE_NAME.match(inst)]
        if not anchors:
            raise SystemExit(f"m1_cone: {net} has no pin to anchor a branch")
        anchor = min(anchors, key=lambda item: distance(places[item[0]][1:], centre))
        if net in chosen_anchors:
            anchor = chosen_anchors[net]
            if anchor not in before:
                raise SystemExit(f"m1_cone: anchor {anchor[0]} {anchor[1]} is not on {net}")
        branches.append((net, anchor, added))
    with open(args.routes, "w") as stream:
        stream.write("# Generated by scripts/m1_cone.py bind; do not edit.\n")
        for net in reroute:
            stream.write(f"reroute {net}\n")
        for net, inst, pin in cuts:
            stream.write(f"cut {net} {inst} {pin}\n")
        for net, anchor, added in branches:
            stream.write(f"branch {net} {anchor[0]} {anchor[1]} " + " ".join(f"{i} {p}" for i, p in added) + "\n")
    print(f"m1_cone: {len(reroute)} nets routed again, {len(cuts)} pins cut off, {len(branches)} nets branched "
          f"({sum(1 for net, *_ in branches if net in high_nets)} of them with wires on M6 and above)")
    with open(args.edits, "w") as stream:
        stream.write("# Generated by scripts/m1_cone.py bind; do not edit.\n")
        for net in sorted(new_nets):
            stream.write(f"net {net}\n")
        stream.write("\n".join(edits) + "\n")
    with open(args.changed, "w") as stream:
        stream.write("\n".join(sorted(changed)) + "\n")
    with open(args.binding, "w") as stream:
        stream.write("spare,master,cone_cell,x_um,y_um\n")
        for row in sorted(binding):
            stream.write(f"{row[0]},{row[1]},{row[2]},{row[3]:.3f},{row[4]:.3f}\n")
    by_master = {}
    for spare, master, *_ in binding:
        by_master[master] = by_master.get(master, 0) + 1
    groups = sorted({SPARE_NAME.match(spare).group(1) for spare, *_ in binding})
    print(f"m1_cone: {len(binding)} spares bound in {len(groups)} groups ({' '.join('g' + g for g in groups)})")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24s} {count:3d} of {len(spares[master])}")
    print(f"m1_cone: {len(changed)} nets change their pins")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("cone")
    one.add_argument("--netlist", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--verilog", required=True)
    one.add_argument("--inputs", required=True)
    one.add_argument("--masters", required=True, help="spare masters of the start, one a line")
    two = sub.add_parser("bind")
    two.add_argument("--netlist", required=True)
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--inputs", required=True)
    two.add_argument("--cone", required=True)
    two.add_argument("--edits", required=True)
    two.add_argument("--changed", required=True)
    two.add_argument("--binding", required=True)
    two.add_argument("--routes", required=True)
    two.add_argument("--anchors", required=True)
    args = parser.parse_args()
    cone(args) if args.command == "cone" else bind(args)


if __name__ == "__main__":
    main()
