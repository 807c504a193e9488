# Frame check runs of the reference model for release 1.1, outside CI: about
# 9 min on 4 jobs. They end with status 1 on any miss that they list
# (Reference model, Frame check).
.PHONY: model-frames model-frames-bad

model-frames:
	python3 model/frame_runs.py --jobs $(THREADS)
	python3 model/mark_margin.py --jobs $(THREADS)

# each planted fault must be caught, on a share of run B's phases, and a
# mark with a lost symbol's reach must fail the margin search
model-frames-bad:
	python3 model/frame_runs.py --run A --plant errors --jobs $(THREADS)
	python3 model/frame_runs.py --run B --plant mark --phases 6 --jobs $(THREADS)
	python3 model/frame_runs.py --run B --plant padding --idle --bits 72 --phases 21 --jobs $(THREADS)
	python3 model/frame_runs.py --run B --plant untrained --idle --bits 66 --width 12 --phases 15 --jobs $(THREADS)
	python3 model/frame_runs.py --run transfers --plant hold --jobs $(THREADS)
	python3 model/frame_runs.py --run C --plant fill --jobs $(THREADS)
	mkdir -p build/model
	! python3 model/mark_margin.py --mark PDDPP --jobs $(THREADS) > build/model/mark_margin_bad.log
	grep "^MISS mark PDDPP has no margin" build/model/mark_margin_bad.log
