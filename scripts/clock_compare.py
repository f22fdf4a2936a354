"""Analysis for run records (run skew-1), not a check: the spread of each file of "pin arrival" lines
(scripts/clock_arrivals.tcl), its macro pins, and for each file but the last the per-pin difference to the last
(mean, standard deviation, extremes). usage: python3 scripts/clock_compare.py FILE... REFERENCE"""
import sys
def load(f):
    d={}
    for l in open(f):
        n,v=l.split()
        try: d[n]=float(v)
        except: pass
    return d
files=sys.argv[1:]
ds=[load(f) for f in files]
for f,d in zip(files,ds):
    vals=sorted(d.items(), key=lambda x:x[1])
    print(f"{f}: n={len(d)} min {vals[0][1]:.3f} {vals[0][0]}  max {vals[-1][1]:.3f} {vals[-1][0]} skew {vals[-1][1]-vals[0][1]:.3f}")
    mac=[(n,v) for n,v in vals if n.endswith('_CLK')]
    print("   macros:", " ".join(f"{n.split('.')[0]}:{v:.3f}" for n,v in mac))
if len(ds)>1:
    ref=ds[-1]
    for f,d in zip(files[:-1],ds[:-1]):
        common=[n for n in d if n in ref]
        diffs=sorted(((ref[n]-d[n]),n) for n in common)
        import statistics
        dd=[x for x,_ in diffs]
        print(f"{f} -> {files[-1]}: mean diff {statistics.mean(dd):.3f} sd {statistics.pstdev(dd):.3f} min {diffs[0][0]:.3f} {diffs[0][1]} max {diffs[-1][0]:.3f} {diffs[-1][1]}")
