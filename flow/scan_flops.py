# ------------------------------------------------------------------
# scan_flops.py  Merge scan muxes into mux-D scan flip-flops
# ------------------------------------------------------------------

from collections import Counter

from pyosys import libyosys as ys


def ident(name):
    return ys.IdString(name)


PORT_A = ident("\\A")
PORT_B = ident("\\B")
PORT_C = ident("\\C")
PORT_D = ident("\\D")
PORT_E = ident("\\E")
PORT_Q = ident("\\Q")
PORT_S = ident("\\S")

PLAIN_FLOPS  = {"$_DFF_P_"}
ENABLE_FLOPS = {"$_DFFE_PP_": True, "$_DFFE_PN_": False}
FLOP_PREFIXES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")

# Depth of the search that proves the scan enable forces a flop enable
IMPLY_DEPTH = 8


class SigMap:
    """Union-find over the module's connect statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for left_bit, right_bit in zip(left.bits(), right.bits()):
                self.union(left_bit, right_bit)

    def find(self, bit):
        root = bit
        while True:
            parent = self.parent.get(root)
            if parent is None:
                break
            root = parent
        while bit != root:
            parent = self.parent[bit]
            self.parent[bit] = root
            bit = parent
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant stays the representative of its group.
        if second.wire is None:
            first, second = second, first
        self.parent[second] = first

    def __call__(self, bit):
        return self.find(bit)


def single_bit(cell, port):
    sig = cell.getPort(port)
    if sig.size() != 1:
        return None
    return sig.bits()[0]


def bit_copy(bit):
    return ys.SigSpec(bit, 1)


class ModuleScan:
    def __init__(self, module, enable_port, cell_type):
        self.module = module
        self.cell_type = cell_type
        self.sigmap = SigMap(module)
        self.drivers = {}
        self.users = Counter()
        self.implied = {}
        self.serial = 0

        enable_wire = module.wire(ident("\\" + enable_port))
        self.enable = None
        if enable_wire is not None and enable_wire.port_input and enable_wire.width == 1:
            self.enable = self.sigmap(ys.SigSpec(enable_wire).bits()[0])

        # Drivers and fanout
        for cell in module.cells_.values():
            for port, sig in cell.connections().items():
                is_output = cell.output(port)
                is_input = cell.input(port)
                for bit in sig.bits():
                    if bit.wire is None:
                        continue
                    mapped = self.sigmap(bit)
                    if is_output:
                        self.drivers[mapped] = cell
                    if is_input or not is_output:
                        self.users[mapped] += 1

        for wire in module.wires_.values():
            if wire.port_output or wire.get_bool_attribute(ident("\\keep")):
                for bit in ys.SigSpec(wire).bits():
                    self.users[self.sigmap(bit)] += 1

    def driver(self, bit, cell_type):
        cell = self.drivers.get(self.sigmap(bit))
        if cell is None or cell.type.str() != cell_type:
            return None
        return cell

    def is_enable(self, bit):
        return self.sigmap(bit) == self.enable

    def implies(self, bit, value, depth=IMPLY_DEPTH):
        """True if a high scan enable forces bit to value."""
        mapped = self.sigmap(bit)
        if mapped == self.enable:
            return value
        if mapped.wire is None:
            return mapped.data == (ys.State.S1 if value else ys.State.S0)
        if depth == 0:
            return False
        key = (mapped, value)
        if key in self.implied:
            return self.implied[key]

        result = False
        cell = self.drivers.get(mapped)
        if cell is not None:
            kind = cell.type.str()
            sub = depth - 1

            def port(name):
                return single_bit(cell, ident("\\" + name))

            if kind == "$_NOT_":
                result = self.implies(port("A"), not value, sub)
            elif kind == "$_BUF_":
                result = self.implies(port("A"), value, sub)
            elif kind in ("$_OR_", "$_AND_", "$_NOR_", "$_NAND_", "$_ORNOT_", "$_ANDNOT_"):
                invert_b = kind in ("$_ORNOT_", "$_ANDNOT_")
                is_or = kind in ("$_OR_", "$_NOR_", "$_ORNOT_")
                target = value if kind not in ("$_NOR_", "$_NAND_") else not value
                a_hit = self.implies(port("A"), target, sub)
                b_hit = self.implies(port("B"), target != invert_b, sub)
                # An OR is forced high by one input and low only by both.
                result = (a_hit or b_hit) if is_or == target else (a_hit and b_hit)
            elif kind == "$_MUX_":
                if self.implies(port("S"), True, sub):
                    result = self.implies(port("B"), value, sub)
                elif self.implies(port("S"), False, sub):
                    result = self.implies(port("A"), value, sub)
                else:
                    result = self.implies(port("A"), value, sub) and self.implies(port("B"), value, sub)

        self.implied[key] = result
        return result

    def scan_mux(self, flop):
        """Return (mux, functional bit, scan bit) or a reason to skip."""
        data = single_bit(flop, PORT_D)
        mux = self.driver(data, "$_MUX_")
        if mux is None:
            return "no scan mux"

        select = single_bit(mux, PORT_S)
        if self.is_enable(select):
            functional, scan = single_bit(mux, PORT_A), single_bit(mux, PORT_B)
        else:
            inverter = self.driver(select, "$_NOT_")
            if inverter is None or not self.is_enable(single_bit(inverter, PORT_A)):
                return "no scan mux"
            functional, scan = single_bit(mux, PORT_B), single_bit(mux, PORT_A)

        if self.users[self.sigmap(data)] != 1:
            return "mux output shared"
        return mux, functional, scan

    def flop_enable(self, flop, active_high):
        """Return the enable bit that may replace the flop's enable."""
        enable = single_bit(flop, PORT_E)
        if not self.implies(enable, active_high):
            return None

        # When the scan enable is high the flop D is not sampled, so an
        # OR with the scan enable can be reduced to its other input.
        if active_high:
            gate = self.driver(enable, "$_OR_")
            if gate is not None:
                if self.is_enable(single_bit(gate, PORT_A)):
                    return single_bit(gate, PORT_B)
                if self.is_enable(single_bit(gate, PORT_B)):
                    return single_bit(gate, PORT_A)
        return enable

    def plan(self, flop):
        kind = flop.type.str()
        if kind not in PLAIN_FLOPS and kind not in ENABLE_FLOPS:
            return "unsupported type " + kind

        found = self.scan_mux(flop)
        if isinstance(found, str):
            return found
        mux, functional, scan = found

        enable = None
        if kind in ENABLE_FLOPS:
            enable = self.flop_enable(flop, ENABLE_FLOPS[kind])
            if enable is None:
                return "enable not forced by scan enable"

        return {
            "flop": flop,
            "mux": mux,
            "name": flop.name.str(),
            "src": flop.get_src_attribute(),
            "clock": bit_copy(single_bit(flop, PORT_C)),
            "q": bit_copy(single_bit(flop, PORT_Q)),
            "functional": bit_copy(functional),
            "scan": bit_copy(scan),
            "enable": None if enable is None else bit_copy(enable),
            "active_high": ENABLE_FLOPS.get(kind, True),
        }

    def fresh_name(self, prefix):
        while True:
            self.serial += 1
            name = ident("$scan_flops$%s$%d" % (prefix, self.serial))
            if self.module.wire(name) is None and self.module.cell(name) is None:
                return name

    def new_wire(self, prefix):
        return self.module.addWire(self.fresh_name(prefix), 1)

    def apply(self, job):
        module = self.module
        enable = ys.SigSpec(self.enable, 1)
        module.remove(job["flop"])
        module.remove(job["mux"])

        data = job["functional"]
        if job["enable"] is not None:
            held = ys.SigSpec(self.new_wire("hold"))
            if job["active_high"]:
                low, high = job["q"], job["functional"]
            else:
                low, high = job["functional"], job["q"]
            module.addMuxGate(self.fresh_name("hold"),
                              low.bits()[0], high.bits()[0], job["enable"].bits()[0],
                              held.bits()[0], job["src"])
            data = held

        inverted = ys.SigSpec(self.new_wire("qn"))
        flop = module.addCell(ident(job["name"]), ident("\\" + self.cell_type))
        flop.setPort(ident("\\CLK"), job["clock"])
        flop.setPort(ident("\\D"), data)
        flop.setPort(ident("\\SE"), enable)
        flop.setPort(ident("\\SI"), job["scan"])
        flop.setPort(ident("\\QN"), inverted)
        if job["src"]:
            flop.set_src_attribute(job["src"])
        module.addNotGate(self.fresh_name("q"),
                          inverted.bits()[0], job["q"].bits()[0], job["src"])


class ScanFlopsPass(ys.Pass):
    def __init__(self):
        super().__init__("scan_flops", "merge scan muxes into mux-D scan flip-flops")

    def help(self):
        ys.log("\n")
        ys.log("    scan_flops [options] [selection]\n")
        ys.log("\n")
        ys.log("Replace each $_DFF_P_ or $_DFFE_PP_/$_DFFE_PN_ whose D input is a $_MUX_\n")
        ys.log("selected by the scan enable port, and whose mux drives nothing else,\n")
        ys.log("by one mux-D scan flip-flop with an inverter from QN to the old Q.\n")
        ys.log("\n")
        ys.log("    -cell <name>\n")
        ys.log("        scan flip-flop with pins CLK, D, SE, SI and QN\n")
        ys.log("        (default SDFHx1_ASAP7_75t_L)\n")
        ys.log("\n")
        ys.log("    -enable <port>\n")
        ys.log("        scan enable input port of each module (default test_scan_en)\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing SCAN_FLOPS pass (merge scan muxes into scan flip-flops).\n")
        cell_type = "SDFHx1_ASAP7_75t_L"
        enable_port = "test_scan_en"

        argidx = 1
        while argidx < len(args):
            if args[argidx] == "-cell" and argidx + 1 < len(args):
                cell_type = args[argidx + 1]
                argidx += 2
            elif args[argidx] == "-enable" and argidx + 1 < len(args):
                enable_port = args[argidx + 1]
                argidx += 2
            else:
                break
        self.extra_args(args, argidx, design, True)

        library_cell = design.module(ident("\\" + cell_type))
        if library_cell is None:
            ys.log_error("Cell type %s is not in the design.\n" % cell_type)
        for pin in ("CLK", "D", "SE", "SI", "QN"):
            if library_cell.wire(ident("\\" + pin)) is None:
                ys.log_error("Cell type %s has no pin %s.\n" % (cell_type, pin))

        total_flops = Counter()
        total_skips = Counter()
        total_replaced = 0
        total_held = 0

        for module in design.selected_whole_modules_warn():
            flops = [cell for cell in module.cells_.values()
                     if cell.type.str().startswith(FLOP_PREFIXES)]
            if not flops:
                continue
            types = Counter(cell.type.str() for cell in flops)
            total_flops.update(types)

            scan = ModuleScan(module, enable_port, cell_type)
            skips = Counter()
            jobs = []
            for flop in flops:
                if scan.enable is None:
                    skips["no scan enable port"] += 1
                    continue
                job = scan.plan(flop)
                if isinstance(job, str):
                    skips[job] += 1
                else:
                    jobs.append(job)

            for job in jobs:
                scan.apply(job)

            ys.log("\nModule %s\n" % module.name.str())
            for kind, count in sorted(types.items()):
                ys.log("  %-40s %6d\n" % ("flops " + kind, count))
            held = sum(1 for job in jobs if job["enable"] is not None)
            ys.log("  %-40s %6d\n" % ("replaced", len(jobs)))
            ys.log("  %-40s %6d\n" % ("replaced with a hold mux", held))
            for reason, count in sorted(skips.items()):
                ys.log("  %-40s %6d\n" % ("skipped: " + reason, count))

            total_replaced += len(jobs)
            total_held += held
            total_skips.update(skips)

        ys.log("\nTotal\n")
        for kind, count in sorted(total_flops.items()):
            ys.log("  %-40s %6d\n" % ("flops " + kind, count))
        ys.log("  %-40s %6d\n" % ("replaced", total_replaced))
        ys.log("  %-40s %6d\n" % ("replaced with a hold mux", total_held))
        for reason, count in sorted(total_skips.items()):
            ys.log("  %-40s %6d\n" % ("skipped: " + reason, count))


scan_flops_pass = ScanFlopsPass()
