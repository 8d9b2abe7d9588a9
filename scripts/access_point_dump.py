# Lists the detailed router's preferred access points of every instance pin and every block pin of
# one database: their object ids and their places. Two runs' lists, compared with and without the
# ids, show whether they differ in the access points themselves or only in the order in which the
# router created them.
#
#   ODB=5_1_grt.odb OUT=access_points.txt openroad -python -no_init -no_splash -exit -threads 1 \
#       scripts/access_point_dump.py
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
count = 0
with open(os.environ["OUT"], "w") as out:
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            points = iterm.getPrefAccessPoints()
            if not points:
                continue
            count += len(points)
            ids = ",".join(str(point.getId()) for point in points)
            places = " ".join(
                f"{point.getPoint()[0]},{point.getPoint()[1]},{point.getLayer().getName()}" for point in points
            )
            out.write(f"{inst.getName()} {iterm.getMTerm().getName()} ids {ids} geo {places}\n")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            points = bpin.getAccessPoints()
            count += len(points)
            ids = ",".join(str(point.getId()) for point in points)
            places = " ".join(f"{point.getPoint()[0]},{point.getPoint()[1]}" for point in points)
            out.write(f"{bterm.getName()} bpin ids {ids} geo {places}\n")
print("access points", count)
