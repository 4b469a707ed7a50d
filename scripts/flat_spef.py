#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_spef.py  One flat SPEF from the top's and the slice's SPEF
# ------------------------------------------------------------------

# OpenSTA keeps the parasitics of a net that crosses into a block read
# with read_spef -path apart from the top's part of that net, and times
# the net with the top's part alone. Here each such net is joined into
# one network at the slice's port, so that the flat session sees the
# wire on both sides.

import argparse
import os
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


def unescape(name):
    return name.replace("\\", "")


# The slice's netlist is flat, with its hierarchy in escaped names such as
# \u_unfold/_03753_, so below a slice instance each slash of such a name
# must stay escaped, or the reader looks for an instance u_unfold.
def local(name):
    return name.replace("\\/", "/").replace("/", "\\/")


def read(path):
    """Header lines, units, ports and nets with every name written out."""
    header, units, names, ports, nets = [], {}, {}, {}, []
    section, net = "header", None
    with open(path) as stream:
        for number, raw in enumerate(stream, start=1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            keyword = words[0]
            try:
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    section = "conn"
                    net = Net(expand(words[1], names), words[2])
                elif keyword == "*R_NET":
                    raise SpefError("reduced nets (*R_NET) are not supported")
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    nets.append(net)
                    net, section = None, "between"
                elif section == "header":
                    header.append(line)
                    if keyword in UNITS:
                        units[keyword] = " ".join(words[1:])
                elif section == "names":
                    names[keyword[1:]] = words[1]
                elif section == "ports":
                    ports[expand(keyword, names)] = words[1:]
                elif section == "conn":
                    words[1] = expand(words[1], names)
                    net.conn.append(words)
                elif section == "cap":
                    net.caps.append([expand(word, names) for word in words[1:-1]] + [words[-1]])
                elif section == "res":
                    net.res.append([expand(words[1], names), expand(words[2], names), words[3]])
                else:
                    raise SpefError(f"unexpected '{keyword}'")
            except (IndexError, KeyError, AttributeError) as error:
                raise SpefError(f"{path}:{number}: cannot read '{line}' ({error})")
            except SpefError as error:
                raise SpefError(f"{path}:{number}: {error}")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return header, units, ports, nets


def expand(token, names):
    """*12:A to its name; a token without a mapped index stays as it is."""
    head, colon, tail = token.partition(":")
    if head.startswith("*") and head[1:].isdigit():
        head = names[head[1:]]
    return head + colon + tail


def is_port(node):
    return ":" not in node


class Flattener:
    def __init__(self, top, piece, instances):
        self.top_header, top_units, self.top_ports, self.top_nets = top
        _, piece_units, self.piece_ports, self.piece_nets = piece
        for key in UNITS:
            if top_units.get(key) != piece_units.get(key):
                raise SpefError(f"{key} differs: top '{top_units.get(key)}', slice '{piece_units.get(key)}'")
        if top_units.get("*DIVIDER") != "/" or top_units.get("*DELIMITER") != ":":
            raise SpefError("the divider must be / and the delimiter :")
        self.instances = instances
        self.piece_ports_by_key = {unescape(port): port for port in self.piece_ports}

        # The slice's net on each port
        self.port_net = {}
        for net in self.piece_nets:
            found = [words[1] for words in net.conn if words[0] == "*P"]
            if len(found) > 1:
                raise SpefError(f"slice net {net.name} joins the ports {', '.join(found)}")
            for port in found:
                self.port_net[unescape(port)] = net

        # The top's net on each slice pin, and the joined node's name
        self.boundary = {}
        self.fresh = {}
        for net in self.top_nets:
            for words in net.conn:
                instance, _, pin = words[1].rpartition(":")
                if words[0] == "*I" and instance in instances:
                    key = unescape(pin)
                    if key not in self.piece_ports_by_key:
                        raise SpefError(f"{words[1]} in the top is no port of the slice")
                    self.boundary[(instance, key)] = (net, self.new_node(net.name))

    def new_node(self, net_name):
        self.fresh[net_name] = self.fresh.get(net_name, 1000000) + 1
        return f"{net_name}:{self.fresh[net_name]}"

    def top_node(self, node):
        instance, _, pin = node.rpartition(":")
        if instance in self.instances and (instance, unescape(pin)) in self.boundary:
            return self.boundary[(instance, unescape(pin))][1]
        return node

    def piece_node(self, instance, node, renamed):
        if is_port(node):
            key = (instance, unescape(node))
            if key in self.boundary:
                return self.boundary[key][1]
            if unescape(node) not in self.port_net:
                raise SpefError(f"slice port {node} has no net")
            return renamed.setdefault(node, self.new_node(f"{instance}/{local(self.port_net[unescape(node)].name)}"))
        if node in renamed:
            return renamed[node]
        return f"{instance}/{local(node)}"

    def write(self, stream):
        # Slice nets on a port become part of the top's net there; their
        # own internal nodes get fresh numbers on that net.
        joined = {}
        renamed = {instance: {} for instance in self.instances}
        for instance in self.instances:
            for key, net in self.port_net.items():
                if (instance, key) in self.boundary:
                    top_net = self.boundary[(instance, key)][0]
                    joined.setdefault(top_net.name, []).append((instance, net))
                    for node in self.internal_nodes(net):
                        renamed[instance][node] = self.new_node(top_net.name)

        for line in self.top_header:
            stream.write(line + "\n")
        stream.write("\n*PORTS\n")
        for port, rest in self.top_ports.items():
            stream.write(" ".join([port] + rest) + "\n")
        stream.write("\n")

        for net in self.top_nets:
            parts = [(None, net)] + joined.get(net.name, [])
            self.write_net(stream, net.name, parts, renamed)
        for instance in self.instances:
            for net in self.piece_nets:
                ports = [words[1] for words in net.conn if words[0] == "*P"]
                if ports and (instance, unescape(ports[0])) in self.boundary:
                    continue
                self.write_net(stream, f"{instance}/{local(net.name)}", [(instance, net)], renamed)

    @staticmethod
    def internal_nodes(net):
        nodes = set()
        for row in net.caps + net.res:
            for node in row[:-1]:
                if node.startswith(net.name + ":") and node[len(net.name) + 1:].isdigit():
                    nodes.add(node)
        return nodes

    def write_net(self, stream, name, parts, renamed):
        conn, caps, res, total = [], [], [], 0.0
        for instance, net in parts:
            total += float(net.total)
            if instance is None:
                rename = self.top_node
            else:
                table = renamed[instance]
                rename = lambda node, instance=instance, table=table: self.piece_node(instance, node, table)
            for words in net.conn:
                if instance is None and words[0] == "*I" and self.top_node(words[1]) != words[1]:
                    continue
                if instance is not None and words[0] == "*P":
                    continue
                pin = words[1] if instance is None else f"{instance}/{local(words[1])}"
                conn.append(" ".join([words[0], pin] + words[2:]))
            for row in net.caps:
                caps.append(" ".join([rename(node) for node in row[:-1]] + [row[-1]]))
            for row in net.res:
                res.append(" ".join([rename(row[0]), rename(row[1]), row[2]]))
        if not conn:
            return
        stream.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        stream.write("\n".join(conn) + "\n")
        if caps:
            stream.write("*CAP\n")
            stream.write("".join(f"{index} {row}\n" for index, row in enumerate(caps, start=1)))
        if res:
            stream.write("*RES\n")
            stream.write("".join(f"{index} {row}\n" for index, row in enumerate(res, start=1)))
        stream.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("slice")
    parser.add_argument("output")
    parser.add_argument("--instances", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        flattener = Flattener(read(arguments.top), read(arguments.slice), arguments.instances)
        missing = [instance for instance in arguments.instances
                   if not any(key[0] == instance for key in flattener.boundary)]
        if missing:
            raise SpefError(f"the top's SPEF connects nothing to {', '.join(missing)}")
        with open(arguments.output, "w") as stream:
            flattener.write(stream)
    except (OSError, SpefError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 1
    print(f"flat_spef: {len(flattener.top_nets)} top nets, {len(flattener.piece_nets)} slice nets "
          f"in {len(arguments.instances)} copies, {len(flattener.boundary)} slice pins joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
