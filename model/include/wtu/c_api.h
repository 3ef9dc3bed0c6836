#pragma once

/* Plain C entry points for SystemVerilog DPI-C (chandle, int, int unsigned, longint unsigned). */

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* STIMULUS: activity 0 idle, 1 sparse, 2 toggle, 3 edge, 4 hot, 5 noisy; fraction of 2^20.
   wtu_stim_new returns NULL for any other activity. */
void* wtu_stim_new(int activity, uint32_t fraction, uint64_t seed, uint64_t first_cycle);
void wtu_stim_free(void* stim);
void wtu_stim_next(void* stim);                 /* makes the next frame current */
void wtu_stim_skip(void* stim, uint64_t cycles);
uint64_t wtu_stim_cycle(void* stim);            /* cycle of the current frame */
uint64_t wtu_stim_word(void* stim, int bank);
uint64_t wtu_stim_beat(void* stim, int beat);   /* beat 0..65 of the current frame */
uint64_t wtu_idle_beat(void);
uint64_t wtu_training_beat(int k);
uint64_t wtu_noisy_mask(int bank);              /* noisy signals of a bank */

/* PATTERN SOURCE: seed, profile and count as written to SOURCE_SEED and SOURCE_CONTROL
   (profiles 5-7 act as idle, count 0 gives idle words, counts above 8 act as 8) */
uint64_t wtu_source_word(uint32_t seed, int profile, int count, uint64_t cycle, int bank);
uint64_t wtu_source_generator(uint32_t seed, uint64_t cycle, int bank);
uint64_t wtu_source_background(uint32_t seed, int bank);
void* wtu_source_new(uint32_t seed, int profile, int count, uint64_t base);
void wtu_source_free(void* source);
void wtu_source_next(void* source);             /* makes the next frame current, the first from base */
uint64_t wtu_source_cycle(void* source);        /* cycle of the current frame */
uint64_t wtu_source_bank(void* source, int bank);

/* COMMANDS (format 2) */
uint32_t wtu_command_word0(int op, uint32_t address, uint32_t data);  /* with its check */
uint32_t wtu_command_check(uint32_t word0, uint32_t word1);           /* check of the pair */
int wtu_command_valid(uint32_t word0, uint32_t word1);                /* 1 if the parser takes the pair */
uint32_t wtu_test_word(uint32_t sequence, int word);                  /* TEST payload word 0..3 */

/* CODER */
void* wtu_coder_new(int port, int epoch);
void wtu_coder_free(void* coder);
void wtu_coder_set_word(void* coder, int bank, uint64_t word);
void wtu_coder_frame(void* coder, uint64_t cycle);  /* codes the words set so far */
void wtu_coder_gap(void* coder, uint64_t next_cycle);
void wtu_coder_flush(void* coder);
void wtu_coder_set_mask(void* coder, int bank, uint64_t mask);  /* for the next mask pass */
void wtu_coder_mask(void* coder);                   /* mask pass with the masks set so far */
uint64_t wtu_coder_signal_mask(void* coder, int bank);          /* mask in force */
uint64_t wtu_coder_stream_length(void* coder, int bank);
int wtu_coder_stream_bit(void* coder, int bank, uint64_t index);
uint64_t wtu_coder_coded_bits(void* coder);

/* DECODER: wtu_decoder_refresh() rebuilds the traces that the segment calls read */
void* wtu_decoder_new(void);
void wtu_decoder_free(void* decoder);
void wtu_decoder_feed(void* decoder, uint32_t word);
uint32_t wtu_decoder_ack(void* decoder);
void wtu_decoder_refresh(void* decoder);
int wtu_decoder_segments(void* decoder, int port);   /* all epochs, oldest first */
int wtu_decoder_segment_epoch(void* decoder, int port, int segment);
int wtu_decoder_segment_gap(void* decoder, int port, int segment);
uint64_t wtu_decoder_segment_first(void* decoder, int port, int segment);
uint64_t wtu_decoder_segment_cycles(void* decoder, int port, int segment);
uint64_t wtu_decoder_word(void* decoder, int port, int segment, uint64_t index, int bank);
uint64_t wtu_decoder_mask(void* decoder, int port, int segment, uint64_t index, int bank);
uint64_t wtu_decoder_stat(void* decoder, int field);  /* Decoder::Stats fields in order */
int wtu_decoder_events(void* decoder);                /* REGISTER, LINK_EVENT, FLUSH_DONE, ERROR */
int wtu_decoder_event_type(void* decoder, int event);
uint32_t wtu_decoder_event_word(void* decoder, int event, int word);  /* payload word, 0 past the end */
int wtu_decoder_test_bursts(void* decoder);
uint64_t wtu_decoder_test_burst(void* decoder, int burst, int field);  /* good, bad, missing, first, last */

#ifdef __cplusplus
}
#endif
