"""SPEF files of the extraction, read net by net with the coupling capacitors
kept apart from the ground capacitors."""

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Section:
    __slots__ = ("token", "total", "conn", "caps", "res")

    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    """Capacitance is given in fF and resistance in kOhm, whatever the file's
    own units."""

    def __init__(self, path):
        self.path = path
        self.head = []
        self.names = {}
        self.cap_scale = None
        self.res_scale = None
        self.owner = {}
        self.tokens = set()
        for section in self.sections():
            self.tokens.add(section.token)
            for line in section.conn:
                self.owner[line.split()[1]] = section.token
        if not self.tokens:
            raise SpefError(f"{path}: no net")

    def name(self, token):
        return plain(self.names.get(token, token))

    def fail(self, number, line, why):
        raise SpefError(f"{self.path}:{number}: {why}: {line.strip()[:120]}")

    def sections(self):
        head = []
        names = {}
        part = "head"
        section = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if part in ("head", "names", "ports") and (not fields or fields[0] != "*D_NET"):
                    head.append(line)
                    if not fields or fields[0].startswith("//"):
                        continue
                    key = fields[0]
                    if key == "*NAME_MAP":
                        part = "names"
                    elif key == "*PORTS":
                        part = "ports"
                    elif part == "names":
                        if len(fields) != 2 or not key.startswith("*"):
                            self.fail(number, line, "not a name map line")
                        names[key] = fields[1]
                    elif part == "ports":
                        if key.startswith("*"):
                            self.fail(number, line, "not a port line")
                    elif key == "*C_UNIT":
                        self.cap_scale = float(fields[1]) * CAP_UNITS.get(fields[2].upper(), 0.0)
                    elif key == "*R_UNIT":
                        self.res_scale = float(fields[1]) * RES_UNITS.get(fields[2].upper(), 0.0)
                    continue
                if part in ("head", "names", "ports"):
                    if not self.cap_scale or not self.res_scale:
                        self.fail(number, line, "no known *C_UNIT or *R_UNIT before the first net")
                    self.head = head
                    self.names = names
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                if key == "*D_NET":
                    if section is not None or len(fields) != 3:
                        self.fail(number, line, "net not closed, or malformed")
                    section = Section(fields[1], float(fields[2]))
                    part = "net"
                    continue
                if section is None:
                    self.fail(number, line, "line outside a net")
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    if len(fields) != 1:
                        self.fail(number, line, "text after *END")
                    yield section
                    section = None
                elif part == "*CONN" and key in ("*P", "*I"):
                    section.conn.append(line)
                elif part == "*CAP" and len(fields) in (3, 4):
                    section.caps.append(fields)
                elif part == "*RES" and len(fields) == 4:
                    section.res.append(line)
                else:
                    self.fail(number, line, f"unexpected line in {part}")
        if section is not None:
            raise SpefError(f"{self.path}: net {section.token} has no *END")

    def owns(self, token, node):
        if node.split(":", 1)[0] == token and ":" in node:
            return True
        return self.owner.get(node) == token

    def net_of(self, node):
        if node in self.owner:
            return self.owner[node]
        token = node.split(":", 1)[0]
        return token if token in self.tokens else None

    def split(self, section):
        """Ground capacitors as (node, fF), coupling capacitors as (own node,
        far net, fF, far node), and the wire resistance in kOhm."""
        ground = []
        couplings = []
        for fields in section.caps:
            try:
                value = float(fields[-1]) * self.cap_scale
            except ValueError:
                raise SpefError(f"{self.path}: net {section.token}: capacitance {fields[-1]} unreadable")
            if len(fields) == 3:
                ground.append((fields[1], value))
                continue
            near, far = fields[1], fields[2]
            if not self.owns(section.token, near):
                near, far = far, near
            if not self.owns(section.token, near) or self.owns(section.token, far):
                raise SpefError(f"{self.path}: net {section.token}: coupling {fields[1]} {fields[2]} is not to another net")
            other = self.net_of(far)
            if other is None:
                raise SpefError(f"{self.path}: net {section.token}: node {far} belongs to no net")
            couplings.append((near, other, value, far))
        resistance = 0.0
        for line in section.res:
            resistance += float(line.split()[3]) * self.res_scale
        return ground, couplings, resistance
