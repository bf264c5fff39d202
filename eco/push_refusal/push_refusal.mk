# PUSH REFUSAL (RELEASE 1.2)
# The patched copy of the RTL, bench and model, and sign-off's bench checks on it.
PUSH_REFUSAL_CONFIG := signoff/nrutx_push_refusal.toml
PUSH_REFUSAL_COPY   := build/eco/push_refusal

.PHONY: push-refusal-copy ci-push-refusal-bench

push-refusal-copy:
	$(PYTHON) eco/patched_copy.py push_refusal

ci-push-refusal-bench: push-refusal-copy
	signoff run $(PUSH_REFUSAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/ci-push-refusal-bench
