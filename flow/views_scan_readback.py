"""Reads the scan chain view back and compares it with the flow's own records.

usage: python3 flow/views_scan_readback.py VIEWS_DIR FLUSH_DIR CHAIN_REPORT DEF DATABASE WORK_DIR

VIEWS_DIR holds woad_tpr.scandef and woad_tpr_scan_chains.txt, written by
flow/views_scan.tcl from DATABASE. FLUSH_DIR is the work folder of
`scripts/scan_flush -d FLUSH_DIR DATABASE`; its files are the references:

* scan_flush.log: the length and parity that the flush simulation measured
  at each scan output, and its verdict;
* scan_flush_flops.txt: the scan flops of the netlist;
* scan_flush_netlist.v: the netlist that the flush simulated, traced here
  through SI and QN pins, buffers and inverters, with the kit's Verilog
  models for the cell functions.

CHAIN_REPORT is the flow's scan_chains.txt and DEF the database's DEF, whose
components the scan DEF must name. OpenROAD reads that DEF with the view's
SCANCHAINS section added and writes it again in WORK_DIR; the chains it
writes must be the view's. Each line says what was read; the last
is SCAN VIEW READBACK PASS or SCAN VIEW READBACK FAIL: reason, and a
failure exits non-zero.
"""
import glob
import os
import re
import subprocess
import sys

DESIGN = "woad_tpr"
CHAINS = 16
PARITY = {"even": 0, "odd": 1}
PARITY_NAME = ("even", "odd")


class ReadError(Exception):
    pass


def def_tokens(path):
    """DEF tokens with their line numbers; # starts a comment outside a name."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in line.split():
                if token.startswith("#"):
                    break
                yield number, token


def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Tokens:
    """a DEF token stream with the expectations of a reader"""

    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ReadError(f"{self.source}: ends early, expected {expected or 'more'}")
        number, token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise ReadError(f"{self.source} line {number}: {token!r} where {expected!r} was expected")
        return token


def read_scanchains(stream):
    """SCANCHAINS to END SCANCHAINS: {chain: (start pin, stop pin, partition, [(name, in pin, out pin)])}"""
    stream.take("SCANCHAINS")
    count = int(stream.take())
    stream.take(";")
    chains = {}
    while True:
        token = stream.take()
        if token == "END":
            stream.take("SCANCHAINS")
            break
        if token != "-":
            raise ReadError(f"{stream.source}: {token!r} where a chain was expected")
        name = stream.take()
        match = re.fullmatch(r"chain(\d+)", name)
        if not match:
            raise ReadError(f"{stream.source}: chain name {name} is not chainN")
        number = int(match.group(1))
        if number in chains:
            raise ReadError(f"{stream.source}: chain {number} given twice")
        start = stop = partition = None
        members = []
        while True:
            token = stream.take()
            if token == ";":
                break
            if token != "+":
                raise ReadError(f"{stream.source}: {token!r} in chain {number} where + or ; was expected")
            section = stream.take()
            if section == "START":
                stream.take("PIN")
                start = stream.take()
            elif section == "STOP":
                stream.take("PIN")
                stop = stream.take()
            elif section == "PARTITION":
                partition = stream.take()
            elif section == "ORDERED":
                while stream.peek() not in ("+", ";", None):
                    component = stream.take()
                    stream.take("(")
                    stream.take("IN")
                    in_pin = stream.take()
                    stream.take(")")
                    stream.take("(")
                    stream.take("OUT")
                    out_pin = stream.take()
                    stream.take(")")
                    members.append((component, in_pin, out_pin))
            else:
                raise ReadError(f"{stream.source}: chain {number} has a {section} section")
        if start is None or stop is None:
            raise ReadError(f"{stream.source}: chain {number} lacks START or STOP")
        chains[number] = (start, stop, partition, members)
    if count != len(chains):
        raise ReadError(f"{stream.source}: SCANCHAINS {count} but {len(chains)} chains")
    return chains


def read_scandef(path):
    """the scan DEF: its header, then SCANCHAINS, then END DESIGN"""
    stream = Tokens(list(def_tokens(path)), "scandef")
    header = [("VERSION", None), ("DIVIDERCHAR", '"/"'), ("BUSBITCHARS", '"[]"'), ("DESIGN", DESIGN)]
    for keyword, value in header:
        stream.take(keyword)
        word = stream.take()
        if value is not None and word != value:
            raise ReadError(f"scandef: {keyword} {word}, not {value}")
        stream.take(";")
    chains = read_scanchains(stream)
    stream.take("END")
    stream.take("DESIGN")
    if stream.peek() is not None:
        raise ReadError("scandef: text after END DESIGN")
    return chains


def openroad_round_trip(def_path, scandef_path, work_dir):
    """the layout's DEF with the view's SCANCHAINS, read by OpenROAD's DEF reader
    and written again; returns the chains of the written DEF"""
    os.makedirs(work_dir, exist_ok=True)
    spliced = os.path.join(work_dir, "scan_view_spliced.def")
    written = os.path.join(work_dir, "scan_view_openroad.def")
    script = os.path.join(work_dir, "scan_view_openroad.tcl")
    log = os.path.join(work_dir, "scan_view_openroad.log")
    for path in (spliced, written):
        if os.path.exists(path):
            os.remove(path)
    with open(def_path) as source:
        layout = source.read()
    if re.search(r"^SCANCHAINS\b", layout, re.M):
        raise ReadError(f"{def_path} has a SCANCHAINS section already")
    end = layout.rfind("END DESIGN")
    if end < 0:
        raise ReadError(f"{def_path}: no END DESIGN")
    with open(scandef_path) as source:
        view = source.read()
    section = re.search(r"^SCANCHAINS\b.*?^END SCANCHAINS\s*$", view, re.M | re.S)
    if section is None:
        raise ReadError("scandef: no SCANCHAINS section")
    with open(spliced, "w") as target:
        target.write(layout[:end] + section.group(0) + "\n\nEND DESIGN\n")
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    with open(script, "w") as target:
        target.write(f"source {{{settings}}}\nread_views\nread_def {{{spliced}}}\nwrite_def {{{written}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError(f"OpenROAD did not read the spliced DEF: {error}")
    with open(log, "w") as target:
        target.write(result.stdout)
    complaints = [line for line in result.stdout.splitlines()
                  if re.search(r"\b(WARNING|ERROR|Error)\b", line)]
    if result.returncode != 0 or complaints or not os.path.isfile(written):
        raise ReadError(f"OpenROAD read of the spliced DEF: status {result.returncode}, "
                        f"{len(complaints)} warnings or errors, first {complaints[:1]}; see {log}")
    with open(written) as source:
        text = source.read()
    section = re.search(r"^SCANCHAINS\b.*?^END SCANCHAINS\s*$", text, re.M | re.S)
    if section is None:
        raise ReadError(f"OpenROAD wrote no SCANCHAINS section; see {log}")
    tokens = []
    for number, line in enumerate(section.group(0).splitlines(), 1):
        tokens.extend((number, token) for token in line.split())
    return read_scanchains(Tokens(tokens, "OpenROAD's DEF"))


def read_table(path):
    """chain rows {number: dict} and flop rows {number: [(position, parity, name)]}"""
    rows = {}
    flops = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 10:
                chain = int(fields[1])
                if chain in rows:
                    raise ReadError(f"table line {number}: chain {chain} given twice")
                rows[chain] = {
                    "scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                    "tst_scan_en": fields[5], "tst_mode": fields[6], "buffers": int(fields[7]),
                    "inverters": int(fields[8]), "parity": PARITY[fields[9]],
                }
            elif fields[0] == "flop" and len(fields) == 5 and fields[3] in PARITY:
                flops.setdefault(int(fields[1]), []).append((int(fields[2]), PARITY[fields[3]], def_unescape(fields[4])))
            else:
                raise ReadError(f"table line {number}: not a chain or flop line: {line.rstrip()}")
    return rows, flops


def read_chain_report(path):
    """{chain: (length, parity, scan_in, scan_out, [names])} from scan_chains.txt"""
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 10 or fields[2] != "length" or fields[4] != "scan_in" \
                        or fields[6] != "scan_out" or fields[8] != "parity" or fields[9] not in PARITY:
                    raise ReadError(f"chain report line {number}: not a chain line")
                current = int(fields[1])
                if current in chains:
                    raise ReadError(f"chain report line {number}: chain {current} given twice")
                chains[current] = (int(fields[3]), PARITY[fields[9]], fields[5], fields[7], [])
            elif len(fields) == 1 and current is not None:
                chains[current][4].append(def_unescape(fields[0]))
            else:
                raise ReadError(f"chain report line {number}: unparsed: {line.rstrip()}")
    return chains


def read_def_components(path):
    """{escaped component name: master} of the COMPONENTS section"""
    components = {}
    inside = False
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside and fields[0] == "-" and len(fields) >= 3:
                components[fields[1]] = fields[2]
    raise ReadError(f"DEF {path}: no complete COMPONENTS section")


def read_flush_log(path):
    """{chain: (length seen, parity seen)} and the verdict"""
    seen = {}
    verdict = None
    with open(path) as log:
        for line in log:
            match = re.match(r"chain\s+(\d+): length seen (\d+|none), expected \d+; parity seen (odd|even|none)", line)
            if match:
                chain = int(match.group(1))
                length = None if match.group(2) == "none" else int(match.group(2))
                parity = PARITY.get(match.group(3))
                seen[chain] = (length, parity)
            if line.startswith("SCAN FLUSH "):
                verdict = line.strip()
    return seen, verdict


def read_flush_database(path):
    """the database that scan_flush wrote its netlist from, named in its OpenROAD script"""
    with open(path) as script:
        for line in script:
            match = re.match(r"read_db \{(.*)\}\s*$", line)
            if match:
                return match.group(1)
    raise ReadError(f"{path}: no read_db line")


def cell_functions():
    """{model name: 'buffer' | 'inverter'} from the kit's Verilog models that scan_flush reads"""
    if not os.environ.get("FLOW_HOME"):
        raise ReadError("FLOW_HOME is not set")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if len(files) != 5:
        raise ReadError(f"expected 5 cell model files in $FLOW_HOME/platforms/asap7/verilog/stdcell, found {len(files)}")
    kinds = {}
    for path in files:
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            if [p.strip() for p in ports.split(",")] != ["Y", "A"]:
                continue
            primitives = re.findall(r"^\s*(buf|not)\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.M)
            other = re.findall(r"^\s*(and|or|nand|nor|xor|xnor|assign|always)\b", body, re.M)
            if len(primitives) == 1 and not other:
                kinds[name] = "buffer" if primitives[0] == "buf" else "inverter"
    if not kinds:
        raise ReadError("no buffer or inverter among the kit's cell models")
    return kinds


VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def verilog_statements(path):
    """the top module's statements, each a list of tokens; escaped names lose their backslash"""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for match in VERILOG_TOKEN.finditer(text + " "):
        escaped, word, constant, number, mark = match.groups()
        token = escaped or word or constant or number or mark
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(t not in ("endmodule",) for t in statement):
        raise ReadError(f"netlist {path}: text after the last statement")


def join_net(tokens):
    """a connection's net: name, name[bit] or a constant"""
    return "".join(tokens)


def trace_netlist(path, kinds):
    """{chain: (members [(name, parity at SI)], parity out, buffers, inverters)} traced in the netlist"""
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    loads = {}       # net: [(instance, "SI" or the cell's kind)], scan inputs and buffer or inverter inputs
    pins_of = {}     # instance: {pin: net}
    masters = {}
    modules = 0
    for statement in verilog_statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule" and len(statement) > 1:
            statement = statement[1:]
            head = statement[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire"):
            continue
        if head == "assign":
            equals = statement.index("=")
            left = find(join_net(statement[1:equals]))
            right = find(join_net(statement[equals + 1:]))
            parent[left] = right
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise ReadError(f"netlist: unparsed statement {' '.join(statement[:6])}")
        master, instance = statement[0], statement[1]
        masters[instance] = master
        index = 3
        pins = {}
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise ReadError(f"netlist: unparsed connection of {instance}")
            pin = statement[index + 1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            net = join_net(statement[index + 3:end])
            if net:
                pins[pin] = net
                find(net)
            index = end + 1
        pins_of[instance] = pins
    if modules != 1:
        raise ReadError(f"netlist: {modules} modules, not 1")

    def model(master):
        return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)

    for instance, pins in pins_of.items():
        master = masters[instance]
        kind = "flop" if master.startswith("SDFH") else kinds.get(model(master))
        for pin, net in pins.items():
            if kind == "flop" and pin == "SI":
                loads.setdefault(find(net), []).append((instance, "SI"))
            elif kind in ("buffer", "inverter") and pin == "A":
                loads.setdefault(find(net), []).append((instance, kind))

    def reach(start, parity):
        sinks = []
        parity_of = {start: parity}
        path_of = {start: ()}
        todo = [start]
        while todo:
            net = todo.pop(0)
            here = parity_of[net]
            for port in sorted(scan_out_ports.get(net, ())):
                sinks.append(("port", port, here, path_of[net]))
            for instance, kind in loads.get(net, ()):
                if kind == "SI":
                    sinks.append(("flop", instance, here, path_of[net]))
                    continue
                out = pins_of[instance].get("Y")
                if out is None:
                    continue
                out = find(out)
                next_parity = 1 - here if kind == "inverter" else here
                if out in parity_of:
                    if parity_of[out] != next_parity:
                        raise ReadError(f"netlist: net {out} reached both inverted and not")
                    continue
                parity_of[out] = next_parity
                path_of[out] = path_of[net] + (kind,)
                todo.append(out)
        return sinks

    # the scan-out ports by the net that they are on, assigns followed
    scan_out_ports = {}
    for net in list(parent):
        if re.fullmatch(r"tst_scan_out\[\d+\]", net):
            scan_out_ports.setdefault(find(net), set()).add(net)

    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        net = find(f"tst_scan_in[{chain}]")
        parity = 0
        members = []
        buffers = inverters = 0
        while True:
            sinks = reach(net, parity)
            if len(sinks) != 1:
                raise ReadError(f"netlist: chain {chain} forks or ends after {len(members)} flops "
                                f"({len(sinks)} scan inputs and ports reached)")
            kind, sink, parity, path = sinks[0]
            buffers += path.count("buffer")
            inverters += path.count("inverter")
            if kind == "port":
                if sink != f"tst_scan_out[{chain}]":
                    raise ReadError(f"netlist: chain {chain} ends at {sink}")
                break
            if sink in on_chain:
                raise ReadError(f"netlist: chain {chain} reaches {sink}, already on chain {on_chain[sink]}")
            on_chain[sink] = chain
            members.append((sink, parity))
            qn = pins_of[sink].get("QN")
            if qn is None:
                raise ReadError(f"netlist: chain {chain} stops at {sink}, whose QN is open")
            net = find(qn)
            parity = 1 - parity
        chains[chain] = (members, parity, buffers, inverters)
    flop_count = sum(1 for m in masters.values() if m.startswith("SDFH"))
    return chains, flop_count


def main(argv):
    if len(argv) != 7:
        print(__doc__.strip().splitlines()[2])
        return 2
    views_dir, flush_dir, chain_report, def_path, database, work_dir = argv[1:]
    problems = []

    def check(condition, message):
        if not condition:
            problems.append(message)
        return condition

    scandef_path = os.path.join(views_dir, f"{DESIGN}.scandef")
    table_path = os.path.join(views_dir, f"{DESIGN}_scan_chains.txt")
    flush_files = {name: os.path.join(flush_dir, f"scan_flush{name}")
                   for name in ("_netlist.v", "_netlist.tcl", ".log", "_flops.txt")}
    for path in [scandef_path, table_path, chain_report, def_path, database, *flush_files.values()]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"missing or empty: {path}")
            print(f"SCAN VIEW READBACK FAIL: missing or empty {path}")
            return 1

    try:
        scandef = read_scandef(scandef_path)
        rows, table_flops = read_table(table_path)
        report = read_chain_report(chain_report)
        components = read_def_components(def_path)
        flush_seen, flush_verdict = read_flush_log(flush_files[".log"])
        flush_design = read_flush_database(flush_files["_netlist.tcl"])
        with open(flush_files["_flops.txt"]) as flops_file:
            flush_flops = set()
            for line in flops_file:
                fields = line.split()
                if len(fields) != 2 or fields[0] != "cell":
                    raise ReadError(f"{flush_files['_flops.txt']}: unparsed line {line.rstrip()}")
                flush_flops.add(fields[1])
        netlist_chains, netlist_flops = trace_netlist(flush_files["_netlist.v"], cell_functions())
        written = openroad_round_trip(def_path, scandef_path, work_dir)
    except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN VIEW READBACK FAIL: {error}")
        return 1

    # the scan DEF: one chain per scan-in port, from the port to its scan-out port
    view = {}
    all_members = []
    for chain in range(CHAINS):
        if not check(chain in scandef, f"scandef has no chain{chain}"):
            continue
        start, stop, partition, members = scandef[chain]
        check(start == f"tst_scan_in[{chain}]", f"scandef chain{chain} starts at {start}")
        check(stop == f"tst_scan_out[{chain}]", f"scandef chain{chain} stops at {stop}")
        check(partition is not None, f"scandef chain{chain} has no partition")
        bad_pins = [m[0] for m in members if m[1:] != ("SI", "QN")]
        check(not bad_pins, f"scandef chain{chain}: {len(bad_pins)} flops without IN SI and OUT QN")
        view[chain] = [def_unescape(m[0]) for m in members]
        all_members.extend(m[0] for m in members)
    check(sorted(scandef) == list(range(CHAINS)), f"scandef chains {sorted(scandef)}, not 0 to {CHAINS - 1}")
    lengths = [len(v) for v in view.values()]
    print(f"scandef {scandef_path}: {len(scandef)} chains, {len(all_members)} flops, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, START and STOP at the chain's ports")
    check(len(set(all_members)) == len(all_members), f"scandef names {len(all_members) - len(set(all_members))} flops twice")
    partitions = [scandef[c][2] for c in scandef]
    check(len(set(partitions)) == len(partitions), "scandef chains share a partition")

    # OpenROAD's DEF reader: the chains it wrote back are the scan DEF's
    differ = sorted(c for c in set(scandef) | set(written) if scandef.get(c) != written.get(c))
    print(f"OpenROAD read the layout DEF with the view's SCANCHAINS and wrote {len(written)} chains, "
          f"{sum(len(c[3]) for c in written.values())} flops; chains that differ from the scandef {len(differ)}")
    check(not differ, f"OpenROAD's DEF differs from the scandef in chains {differ[:4]}")

    # the scan DEF's names are the layout DEF's scan flops, written the same way
    unknown = [name for name in all_members if name not in components]
    not_scan = [name for name in all_members if name in components and not components[name].startswith("SDFH")]
    def_scan = sum(1 for master in components.values() if master.startswith("SDFH"))
    print(f"DEF {def_path}: {len(components)} components, {def_scan} SDFH; "
          f"scandef names not among them {len(unknown)}, not scan flops {len(not_scan)}")
    check(not unknown, f"{len(unknown)} scandef flops are not components of the DEF, first {unknown[:1]}")
    check(not not_scan, f"{len(not_scan)} scandef flops are not SDFH in the DEF")
    check(def_scan == len(all_members), f"DEF has {def_scan} scan flops, the scandef {len(all_members)}")

    # the table against the scan DEF
    table_mismatch = 0
    for chain in range(CHAINS):
        row = rows.get(chain)
        if not check(row is not None, f"table has no chain {chain}"):
            continue
        flops = table_flops.get(chain, [])
        check([f[0] for f in flops] == list(range(len(flops))), f"table chain {chain}: positions not 0 to {len(flops) - 1}")
        check(row["scan_in"] == f"tst_scan_in[{chain}]" and row["scan_out"] == f"tst_scan_out[{chain}]",
              f"table chain {chain}: ports {row['scan_in']} {row['scan_out']}")
        check(row["length"] == len(flops), f"table chain {chain}: length {row['length']}, {len(flops)} flops listed")
        check(row["tst_scan_en"] == "1" and row["tst_mode"] == "1",
              f"table chain {chain}: tst_scan_en {row['tst_scan_en']}, tst_mode {row['tst_mode']}, not 1 and 1")
        check(row["parity"] == (row["length"] + row["inverters"]) % 2,
              f"table chain {chain}: parity {PARITY_NAME[row['parity']]} with {row['length']} flops "
              f"and {row['inverters']} inverters")
        if [f[2] for f in flops] != view.get(chain):
            table_mismatch += 1
            problems.append(f"table chain {chain}: flops differ from the scandef's")
    print(f"table {table_path}: {len(rows)} chains, {sum(len(f) for f in table_flops.values())} flops, "
          f"chains whose flops differ from the scandef {table_mismatch}")

    # scan_flush's netlist traced again: order, parity at each flop and at the scan output
    order_diffs = parity_diffs = 0
    for chain in range(CHAINS):
        if chain not in rows or chain not in netlist_chains:
            continue
        members, parity_out, buffers, inverters = netlist_chains[chain]
        names = [m[0] for m in members]
        flops = table_flops.get(chain, [])
        if names != [f[2] for f in flops]:
            order_diffs += 1
            first = next((i for i, (a, b) in enumerate(zip(names, [f[2] for f in flops])) if a != b),
                         min(len(names), len(flops)))
            problems.append(f"chain {chain}: order differs from scan_flush's netlist at position {first} "
                            f"(view {len(flops)} flops, netlist {len(names)})")
        elif [m[1] for m in members] != [f[1] for f in flops]:
            parity_diffs += 1
            problems.append(f"chain {chain}: flop parities differ from scan_flush's netlist")
        row = rows[chain]
        check((row["parity"], row["buffers"], row["inverters"]) == (parity_out, buffers, inverters),
              f"chain {chain}: view parity {PARITY_NAME[row['parity']]}, {row['buffers']} buffers, "
              f"{row['inverters']} inverters; netlist {PARITY_NAME[parity_out]}, {buffers}, {inverters}")
    netlist_total = sum(len(c[0]) for c in netlist_chains.values())
    print(f"scan_flush netlist {flush_files['_netlist.v']}: {netlist_flops} SDFH, {netlist_total} on "
          f"{len(netlist_chains)} chains traced; chains whose order differs {order_diffs}, whose flop parities differ {parity_diffs}")
    check(netlist_total == netlist_flops, f"scan_flush netlist: {netlist_flops - netlist_total} scan flops on no chain")

    # scan_flush's flop list and its simulation
    view_set = {name for names in view.values() for name in names}
    check(view_set == flush_flops, f"view and scan_flush_flops.txt differ by {len(view_set ^ flush_flops)} names")
    print(f"scan_flush flops {flush_files['_flops.txt']}: {len(flush_flops)}, differing from the view {len(view_set ^ flush_flops)}")
    sim_diffs = 0
    for chain in range(CHAINS):
        if chain not in rows:
            continue
        seen = flush_seen.get(chain)
        row = rows[chain]
        if seen != (row["length"], row["parity"]):
            sim_diffs += 1
            shown = "none" if seen is None else f"{seen[0]} {PARITY_NAME[seen[1]] if seen[1] is not None else 'none'}"
            problems.append(f"chain {chain}: view {row['length']} {PARITY_NAME[row['parity']]}, "
                            f"scan_flush simulation {shown}")
    print(f"scan_flush log {flush_files['.log']}: {len(flush_seen)} chains measured, {sim_diffs} differ from the view "
          f"in length or parity at the scan output; design {flush_design}; {flush_verdict}")
    check(flush_verdict == "SCAN FLUSH PASS", f"scan_flush verdict {flush_verdict}")
    check(os.path.realpath(flush_design) == os.path.realpath(database),
          f"scan_flush ran on {flush_design}, not {database}")
    check(os.path.getmtime(flush_files["_netlist.v"]) >= os.path.getmtime(database),
          f"scan_flush's netlist is older than {database}")

    # the flow's chain report
    report_diffs = 0
    for chain in range(CHAINS):
        if chain not in rows:
            continue
        entry = report.get(chain)
        if not check(entry is not None, f"chain report has no chain {chain}"):
            continue
        length, parity, scan_in, scan_out, names = entry
        row = rows[chain]
        check(length == len(names), f"chain report chain {chain}: length {length}, {len(names)} flops listed")
        if names != view.get(chain) or (length, parity) != (row["length"], row["parity"]) \
                or (scan_in, scan_out) != (row["scan_in"], row["scan_out"]):
            report_diffs += 1
            problems.append(f"chain {chain}: the view differs from the chain report "
                            f"(report {length} {PARITY_NAME[parity]}, view {row['length']} {PARITY_NAME[row['parity']]})")
    print(f"chain report {chain_report}: {len(report)} chains, {sum(len(c[4]) for c in report.values())} flops; "
          f"chains that differ from the view in order, length, ports or parity {report_diffs}")

    summary = ", ".join(f"{c}:{rows[c]['length']}{'o' if rows[c]['parity'] else 'e'}" for c in sorted(rows))
    print(f"chains (length, parity at the scan output): {summary}")
    for problem in problems[:20]:
        print(f"mismatch: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"SCAN VIEW READBACK FAIL: {problems[0]}{more}")
        return 1
    print("SCAN VIEW READBACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
