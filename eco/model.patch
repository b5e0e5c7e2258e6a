diff -ruN a/model/fdp_model.py b/model/fdp_model.py
--- a/model/fdp_model.py
+++ b/model/fdp_model.py
@@ -13,6 +13,7 @@
 ERROR_DESC = 1
 ERROR_LENGTH = 2
 ERROR_FRAMING = 4
+ERROR_CAPACITY = 8
 
 REGISTER_ADDRESS = {
     "ID": 0x000,
@@ -446,6 +447,7 @@
     def __init__(self, tiou):
         self.tiou = tiou
         self.slots = [None] * KEPT_SLOTS
+        self.lost = 0
 
     def offer(self, box):
         hits = [i for i, kept in enumerate(self.slots)
@@ -459,6 +461,8 @@
             self.slots[self.slots.index(None)] = box
             return True
 
+        # a box that overlaps nothing meets a full list, so it or the lowest kept box is lost
+        self.lost += 1
         lowest = min(range(KEPT_SLOTS), key=lambda i: (self.slots[i].score, i))
         if box.score > self.slots[lowest].score:
             self.slots[lowest] = box
@@ -468,6 +472,7 @@
     def flush(self, frame):
         kept = [box for box in self.slots if box is not None]
         self.slots = [None] * KEPT_SLOTS
+        self.lost = 0
         return [detection_record(box) for box in kept] + [frame_end_record(len(kept), frame)]
 
 
@@ -589,8 +594,11 @@
         descriptor = self.descriptor
         if not dropped and not descriptor.malformed:
             tile = resample(descriptor, unpack_pixels(descriptor, self.data))
+            lost = self.nms.lost
             for detection in tile_detections(descriptor, tile, self.layers, self.regs, self.frame):
                 self.nms.offer(detection)
+            if self.nms.lost > lost:
+                self.error |= ERROR_CAPACITY
         self.data = []
 
         if descriptor.last:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,20 +178,48 @@
     for i in range(fdp.KEPT_SLOTS):
         nms.offer(grid(i, 3 if i in (7, 50) else 10))
     outside = [box(1000 + 20 * i, 1000, 1010 + 20 * i, 1010, 4) for i in range(4)]
+    assert nms.lost == 0
 
+    # every box that overlaps nothing is a loss once the list is full, kept or not
     assert nms.offer(outside[0]) and nms.slots[7] is outside[0]
     assert nms.offer(outside[1]) and nms.slots[50] is outside[1]
     assert not nms.offer(outside[2])
     assert not nms.offer(box(2000, 2000, 2010, 2010, 2))
+    assert nms.lost == 4
 
     # an overlapped slot is cleared even with the list full
     stronger = box(100, 0, 110, 10, 11)
     assert nms.offer(stronger) and nms.slots[5] is stronger
+    assert not nms.offer(box(101, 0, 111, 10, 11))
+    assert nms.lost == 4
 
     records = nms.flush(9)
     assert len(records) == 129 and records[-1] == fdp.frame_end_record(128, 9)
     assert records[7] == fdp.detection_record(outside[0])
-    assert nms.slots == [None] * fdp.KEPT_SLOTS
+    assert nms.slots == [None] * fdp.KEPT_SLOTS and nms.lost == 0
+
+
+def test_capacity_flag():
+    layers = constant_layers(10, 5)
+    image = np.full((80, 80), 128)
+
+    def tile(frame, ox=0, last=True):
+        return fdp.beats_for_tile(fdp.Descriptor(4096, ox, 0, 66, 66, 0, frame, last), image)
+
+    # 196 windows that overlap only an equal box: 128 kept, the other 68 lost
+    records, error = fdp.run_stream(tile(1), layers, fdp.Regs(tiou=255))
+    assert error == fdp.ERROR_CAPACITY and records[-1] == fdp.frame_end_record(128, 1)
+
+    # 25 windows a tile at Tiou 0: five tiles far apart fill 125 slots and lose nothing
+    beats = [beat for n in range(5) for beat in tile(2, 200 * n, n == 4)]
+    records, error = fdp.run_stream(beats, layers, fdp.Regs(tiou=0))
+    assert error == 0 and records[-1] == fdp.frame_end_record(125, 2)
+
+    # a sixth tile loses 22 boxes, and the flag stays with the other error flags
+    beats = [beat for n in range(6) for beat in tile(3, 200 * n, False)]
+    beats += fdp.beats_for_tile(fdp.Descriptor(4000, 0, 0, 66, 66, 0, 3, True), image)
+    records, error = fdp.run_stream(beats, layers, fdp.Regs(tiou=0))
+    assert error == fdp.ERROR_CAPACITY | fdp.ERROR_DESC and records[-1] == fdp.frame_end_record(128, 3)
 
 
 def test_packing():
@@ -367,12 +395,14 @@
     for descriptor, tile in tiles:
         for detection in fdp.tile_detections(descriptor, tile, layers, regs, frame=5):
             nms.offer(detection)
+    assert nms.lost > 0
     expected = nms.flush(5)
     assert len(expected) > 5
 
+    # the frame fills the kept list, so the stream also reports boxes lost to it
     beats = synth.frame_beats(image, steps, frame=5, padding=0xFF)
     records, error = fdp.run_stream(beats, layers, regs)
-    assert error == 0 and records == expected
+    assert error == fdp.ERROR_CAPACITY and records == expected
 
 
 def main():
