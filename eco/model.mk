# Frame check runs of the reference model for release 1.1, outside CI: about
# 45 s on 4 jobs. They end with status 1 while the misses that they list
# stand (Reference model, Frame check).
.PHONY: model-frames model-frames-bad

model-frames:
	python3 model/frame_runs.py --jobs $(THREADS)

# each planted fault must be caught, on a share of run B's phases
model-frames-bad:
	python3 model/frame_runs.py --run A --plant errors --jobs $(THREADS)
	python3 model/frame_runs.py --run B --plant mark --phases 6 --jobs $(THREADS)
