.PHONY: cases check-cases

cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	python3 model/test_model.py
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	diff -r tests/cases build/model/cases
