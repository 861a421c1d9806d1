# Fault for the GDS merge, applied to the layouts as read: one M5 shape of
# the partition's own GDS moved 1 um east, so that the partition in the
# top's GDS no longer matches it
partition_cell = partition.cell("tcb_port")
m5 = partition.find_layer(50, 0)
shape = next(iter(partition_cell.shapes(m5).each()))
shape.transform(db.Trans(db.Point(round(1 / partition.dbu), 0)))
