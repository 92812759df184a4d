#pragma once

#include <stddef.h>
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

typedef struct nic_model nic_model;

typedef struct {
  uint64_t seed;
  int farm_nodes;
  int assign_block;
  int single_node;
  uint16_t nic_node;
  uint32_t mac_prefix;
  double loss;
  double duplicate;
  double reorder;
  uint64_t latency_ps;
  uint64_t jitter_ps;
  uint64_t consumer_delay_ps;
} nic_model_config;

typedef struct {
  uint8_t type;
  uint8_t flags;
  uint16_t source;
  uint16_t destination;
  uint8_t incarnation;
  uint8_t peer_incarnation;
  uint32_t sequence;
  uint16_t tag;
  uint16_t previous_tag;
  uint16_t age;
  uint16_t length;
} nic_model_header;

typedef struct {
  uint64_t accepted;
  uint64_t delivered;
  uint64_t lost_counted;
  uint64_t missing;
  uint64_t duplicates;
  uint64_t payload_errors;
  uint64_t errors;
  uint64_t worst_latency_ps;
  uint64_t over_latency;
} nic_model_summary;

/* farm, fabric and scoreboard around an external nic */
void nic_model_default_config(nic_model_config *config);
nic_model *nic_model_create(const nic_model_config *config);
void nic_model_destroy(nic_model *model);
void nic_model_advance(nic_model *model, uint64_t time_ps);

/* fragments as a board sends them, with the payload of nic_model_fragment_payload */
void nic_model_fragment_payload(int link, uint32_t event_number, uint8_t *out, size_t length);
size_t nic_model_fragment_symbols(uint32_t event_number, uint16_t link_seq, const uint8_t *payload, size_t length,
                                  uint16_t *symbols, size_t capacity);
int nic_model_fragment(nic_model *model, int link, uint32_t event_number, const uint8_t *payload, size_t length,
                       uint64_t last_byte_ps);

/* frames from the nic's ports (first bit time) and frames to inject into its receive side */
int nic_model_tx_frame(nic_model *model, int port, const uint8_t *frame, size_t length, uint64_t first_bit_ps);
size_t nic_model_rx_frame(nic_model *model, int *port, uint8_t *buffer, size_t capacity);

/* farm and fabric control */
void nic_model_farm_restart(nic_model *model, int node);
void nic_model_farm_grant(nic_model *model, int node, int grant);
void nic_model_path(nic_model *model, int node, int up);

/* scoreboard; lost_count tells the scoreboard which fragments the nic reports dropped */
void nic_model_fragment_lost(nic_model *model, int link, uint32_t event_number);
void nic_model_summary_get(nic_model *model, uint64_t latency_bound_ps, nic_model_summary *summary);
size_t nic_model_error(nic_model *model, size_t index, char *text, size_t capacity);

/* encoders */
size_t nic_model_encode_frame(const nic_model_header *header, uint32_t mac_prefix, uint64_t source_mac,
                              const uint8_t *body, size_t body_length, uint8_t *out, size_t capacity);
int nic_model_parse_frame(const uint8_t *frame, size_t length, uint32_t mac_prefix, nic_model_header *header,
                          uint8_t *body, size_t capacity);
size_t nic_model_credit_word(uint16_t expected_seq, uint8_t replay_count, uint16_t freed_blocks, uint8_t status,
                             uint16_t *symbols, size_t capacity);
uint32_t nic_model_crc32(const uint8_t *data, size_t length);
uint16_t nic_model_crc16(const uint8_t *data, size_t length);
uint8_t nic_model_secded64(uint64_t data);
int nic_model_secded64_decode(uint64_t data, uint8_t check, uint64_t *corrected);
uint64_t nic_model_descriptor(int outstanding, uint16_t destination, uint32_t sequence, uint16_t slot,
                              uint8_t words_minus_one, int syn, uint8_t incarnation);

#ifdef __cplusplus
}
#endif
