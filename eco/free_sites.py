"""Free sites of a placed block, row by row, for cells placed by hand beside held ones."""
import bisect


class FreeSites:
    def __init__(self, block, halo_um, skip_masters=()):
        self.block = block
        self.um = block.getDbUnitsPerMicron()
        self.rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
        self.row_y = [row.getOrigin()[1] for row in self.rows]
        self.row_top = [row.getBBox().yMax() for row in self.rows]
        self.row_x = [(row.getBBox().xMin(), row.getBBox().xMax()) for row in self.rows]
        self.taken = [[] for _ in self.rows]
        halo = int(halo_um * self.um)
        self.keep_clear = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() in skip_masters or not inst.isPlaced():
                continue
            box = inst.getBBox()
            if master.isBlock():
                self.keep_clear.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
            self.take(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.keep_clear.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for x0, y0, x1, y1 in self.keep_clear:
            self.take(x0, y0, x1, y1)

    def take(self, x0, y0, x1, y1):
        index = max(bisect.bisect_right(self.row_y, y0) - 1, 0)
        while index < len(self.rows) and self.row_y[index] < y1:
            if self.row_top[index] > y0:
                bisect.insort(self.taken[index], (x0, x1))
            index += 1

    def gaps(self, index):
        start, row_end = self.row_x[index]
        for x0, x1 in self.taken[index]:
            if x0 > start:
                yield start, x0
            start = max(start, x1)
        if start < row_end:
            yield start, row_end

    def find(self, x, y, width):
        """Lower-left corner, row orientation and row index of the free run nearest (x, y)."""
        best = None
        order = sorted(range(len(self.rows)), key=lambda index: abs(self.row_y[index] - y))
        for index in order:
            row = self.rows[index]
            row_y = self.row_y[index]
            if best is not None and abs(row_y - y) >= best[0]:
                break
            site = row.getSite().getWidth()
            origin = row.getOrigin()[0]
            for start, end in self.gaps(index):
                first = origin + -(-(start - origin) // site) * site
                last = origin + ((end - width - origin) // site) * site
                if last < first:
                    continue
                want = origin + round((x - width / 2 - origin) / site) * site
                left = min(max(want, first), last)
                distance = abs(left + width / 2 - x) + abs(row_y - y)
                if best is None or distance < best[0]:
                    best = (distance, left, row_y, row.getOrient(), index)
        if best is None:
            return None
        return best[1:]

    def place(self, inst, x, y, width=None):
        """Puts the cell in the nearest free run and marks it taken; returns its box."""
        width = width or inst.getMaster().getWidth()
        found = self.find(x, y, width)
        if found is None:
            raise RuntimeError(f"no free site for {inst.getName()}")
        left, row_y, orient, index = found
        inst.setOrient(orient)
        inst.setLocation(left, row_y)
        inst.setPlacementStatus("PLACED")
        height = inst.getMaster().getHeight()
        self.take(left, row_y, left + inst.getMaster().getWidth(), row_y + height)
        return left, row_y, width

    def inside_keep_clear(self, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.keep_clear)
