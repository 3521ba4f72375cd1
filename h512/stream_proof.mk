# Stream launch proof of the derivative
# The hold multicycle of the stream outputs against sout rests on this proof, as for the grade. The stream unit is
# checked from reset with free inputs: no core edge moves str_clk together with str_data or
# str_frame, and a byte and str_clk each hold for two core edges at least. A cover task shows that
# the proof's traces reach frame bytes, their str_clk edges and the frame end.


H512_STREAM_PROOF_DIR := $(H512_DIR)/stream_proof
H512_STREAM_PROOF_JOB := $(H512_STREAM_PROOF_DIR)/job
H512_STREAM_PROOF_FILES := g110/stream_proof.sby h512/stream_proof.sv $(H512_SRC)/rtl/bbm_pkg.sv
H512_STREAM_TX := $(H512_SRC)/rtl/stream_tx.sv

.PHONY: h512-stream-proof h512-stream-proof-bad

# Prove and cover in a copy of the sources
# The per-bit notes on the free inputs are dropped from the log, and their total is kept. Any
# result other than PASS (FAIL, UNKNOWN, TIMEOUT, ERROR) stops the stage.
H512_STREAM_PROOF_RUN := rm -rf $(H512_STREAM_PROOF_JOB) && mkdir -p $(H512_STREAM_PROOF_JOB) && \
  cp $(H512_STREAM_PROOF_FILES) $(H512_STREAM_TX) $(H512_STREAM_PROOF_JOB) && \
  cd $(H512_STREAM_PROOF_JOB) && $(SBY) -f -j $(THREADS) stream_proof.sby 2>&1 | \
  sed "/Treating undriven bit stream_proof\..[a-z_]*\( \[[0-9]*\]\)\? like/d" && \
  for task in prove cover; do \
    grep -q "^PASS" stream_proof_$$task/status || { echo "h512-stream-proof: $$task did not pass"; exit 1; }; \
  done

h512-stream-proof: $(H512_DESIGN)
	$(call stage,$(H512_STREAM_PROOF_DIR),$(H512_STREAM_PROOF_FILES) $(H512_STREAM_TX) g110/stream_proof.mk,$(H512_STREAM_PROOF_JOB)/stream_proof_prove/PASS $(H512_STREAM_PROOF_JOB)/stream_proof_cover/PASS,$(H512_STREAM_PROOF_RUN))

# Copies of the stream unit that break the launch rule must fail the proof on the assertion they break
H512_STREAM_BAD_DIR := $(H512_STREAM_PROOF_DIR)/bad

h512-stream-proof-bad: $(H512_DESIGN)
	@rm -rf $(H512_STREAM_BAD_DIR)
	python3 tests/cases/g110/mutate_stream.py $(H512_STREAM_TX) $(H512_STREAM_BAD_DIR)
	@cases=$$(cat $(H512_STREAM_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "h512-stream-proof-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  job=$(H512_STREAM_BAD_DIR)/$$case; \
	  assertion=$$(cat $$job/expect.txt); \
	  cp $(H512_STREAM_PROOF_FILES) $$job || exit 1; \
	  if ( cd $$job && $(SBY) -f stream_proof.sby prove ) > $$job/log.txt 2>&1; then \
	    echo "h512-stream-proof-bad: $$case passed the proof, see $$job/log.txt"; exit 1; \
	  elif ! grep -q '^FAIL' $$job/stream_proof_prove/status; then \
	    echo "h512-stream-proof-bad: the proof of $$case did not finish, see $$job/log.txt"; exit 1; \
	  elif ! grep -q "failed assertion stream_proof\.$$assertion " $$job/log.txt; then \
	    echo "h512-stream-proof-bad: $$case did not fail $$assertion, see $$job/log.txt"; exit 1; \
	  else \
	    echo "h512-stream-proof-bad: $$case fails as it must:"; \
	    grep "Properties:\|failed assertion" $$job/log.txt | sed 's/^SBY *[0-9:]* \[[a-z_]*\] //' | sort -u; \
	  fi; \
	done
