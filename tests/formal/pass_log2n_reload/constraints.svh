// The job sequencer is the smallest module that holds the mutated register. Its start_pass_log2n
// reaches the mask unit, which loads it only in a cycle with job_start, and the sequencer's own
// slot_log2n and last_full_band, which the compared outputs cover. Both copies start from zeros. The
// assumption under PASS CONTEXT is a fact of the whole core that no proof covers yet, so the mutant is
// not closed by this proof alone.

// PASS CONTEXT
// A job is 1024 words of one pass, and the pixel stage holds two groups of 16 words, so the decoder
// cannot reach the next pass start before the job's first group has launched. While a captured job
// waits, pass_log2n therefore still shows the N that the job was captured with. This is assumed here
// and not proved.
always @* if (gold.pending) assume (pass_log2n == gold.start_pass_log2n);

// MASK UNIT LOAD
always @* if (gold_job_start) assert (gold_start_pass_log2n == mutant_start_pass_log2n);

// STATE
// Helper invariant for the PDR engine. A job has its bank ready only after a stage clock edge that was
// not its capture, and the mutant loads pass_log2n at that edge.
always @* if (gold.pending && gold.bank_ready) assert (gold.start_pass_log2n == mutant.start_pass_log2n);
