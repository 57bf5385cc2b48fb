# line and branch coverage of both levels over every bench
.PHONY: coverage coverage-demo
coverage:
	scripts/coverage.sh

# expected failures: the top bench's workload run alone, verilator_coverage missing, and data cut short
coverage-demo:
	scripts/expect_failure.sh "ilkn_rx branches" build/coverage/demo/one_run.log \
	    env COVERAGE_OUT=build/coverage/demo scripts/coverage.sh top/test=workload
	mkdir -p build/coverage/demo/bin
	ln -sf $$(command -v verilator) $$(command -v python3) build/coverage/demo/bin/
	scripts/expect_failure.sh "tools" build/coverage/demo/no_tools.log \
	    env PATH=$(CURDIR)/build/coverage/demo/bin scripts/coverage.sh
	head -n 50 build/coverage/demo/merged.dat > build/coverage/demo/cut.dat
	sed -n 51p build/coverage/demo/merged.dat | head -c 60 >> build/coverage/demo/cut.dat
	scripts/expect_failure.sh "data" build/coverage/demo/cut.log \
	    python3 scripts/coverage_figures.py --waivers scripts/coverage_waivers.txt --out build/coverage/demo build/coverage/demo/cut.dat
