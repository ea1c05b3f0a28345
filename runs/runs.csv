run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth-m3,uncommitted,synthesis,,,,,,1011003
synth-m2,uncommitted,synthesis,,,,,,880682
scratch-place-1,uncommitted,global placement (failed),,,,,,
scratch-place-2,uncommitted,detailed placement (failed),,,,,,
scratch-place-3,uncommitted,detailed placement (crashed),,,,,,
place-1,uncommitted,detailed placement (crashed),-0.273,-218.4,,,,
place-2,uncommitted,placement,-0.952,-39.574,-0.690,0,,
place-3,uncommitted,placement,-0.630,-11.036,-0.690,0,,
cts-1,uncommitted,clock tree,-1.18,-13.21,0.05,,,
cts-2,uncommitted,clock tree (script error at the end),-1.16,-13.24,0.05,,,
cts-3,uncommitted,clock tree,-0.249,-1.042,0.050,,,
route-1,uncommitted,global route (detailed route failed),,,,0,,
place-4,uncommitted,placement,-0.523,-16.358,-0.692,0,,
