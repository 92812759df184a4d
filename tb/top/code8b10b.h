#pragma once

#include <cstdint>
#include <initializer_list>

// 8b/10b with running disparity; a code word holds bit a (sent first) in bit 0
namespace line_code {

constexpr uint16_t symbol_k = 0x100;

// 5b/6b and 3b/4b codes for negative running disparity, written abcdei and fghj
inline const char *six_bit_negative(int x) {
  static const char *table[32] = {"100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
                                  "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
                                  "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
                                  "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
  return table[x];
}

inline int ones(uint16_t value, int bits) {
  int count = 0;
  for (int i = 0; i < bits; ++i) count += (value >> i) & 1;
  return count;
}

inline uint16_t from_text(const char *text) {
  uint16_t value = 0;
  for (int i = 0; text[i]; ++i)
    if (text[i] == '1') value |= uint16_t(1u << i);
  return value;
}

inline uint16_t complement(uint16_t value, int bits) { return uint16_t(~value & ((1u << bits) - 1)); }

// running disparity: false negative, true positive
inline uint16_t encode(uint16_t symbol, bool &positive) {
  int byte = symbol & 0xFF;
  bool k = symbol & symbol_k;
  int x = byte & 31, y = byte >> 5;

  uint16_t six = k && x == 28 ? from_text("001111") : from_text(six_bit_negative(x));
  if (positive && ones(six, 6) != 3) six = complement(six, 6);
  if (positive && x == 7 && !k) six = from_text("000111");
  int six_ones = ones(six, 6);
  if (six_ones != 3) positive = six_ones > 3;

  uint16_t four;
  bool alternate = (!positive && (x == 17 || x == 18 || x == 20)) || (positive && (x == 11 || x == 13 || x == 14));
  if (k && x == 28) {
    static const char *k28[8] = {"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};
    four = from_text(k28[y]);
  } else if (k) {
    four = from_text("0111");
  } else {
    static const char *data[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
    four = y == 7 && alternate ? from_text("0111") : from_text(data[y]);
  }
  if (positive && (ones(four, 4) != 2 || (y == 3) || (k && x == 28 && y != 0 && y != 4 && y != 7)))
    four = complement(four, 4);
  int four_ones = ones(four, 4);
  if (four_ones != 2) positive = four_ones > 2;
  return uint16_t(six | four << 6);
}

// decode table from every symbol under both disparities; -1 for an invalid word
struct Decoder {
  int16_t symbol_of[1024];
  Decoder() {
    for (auto &entry : symbol_of) entry = -1;
    for (int symbol = 0; symbol < 512; ++symbol) {
      bool k = symbol & symbol_k;
      int x = symbol & 31, y = (symbol >> 5) & 7;
      if (k && !(x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30)))) continue;
      for (bool start : {false, true}) {
        bool disparity = start;
        symbol_of[encode(uint16_t(symbol), disparity)] = int16_t(symbol);
      }
    }
  }
};

inline const Decoder &decoder() {
  static Decoder table;
  return table;
}

// a word of wrong disparity is reported as a disparity error
inline int decode(uint16_t word, bool &positive, bool &disparity_error) {
  int symbol = decoder().symbol_of[word & 0x3FF];
  disparity_error = false;
  if (symbol < 0) return -1;
  int total = ones(word, 10);
  if (total != 5) {
    if ((total > 5) == positive) disparity_error = true;
    positive = total > 5;
  } else {
    int six = ones(word & 63, 6);
    if (six != 3) {
      if ((six > 3) == positive) disparity_error = true;
      positive = six < 3;
    }
  }
  return symbol;
}

inline uint16_t comma_word(bool positive) {
  bool disparity = positive;
  return encode(symbol_k | 0xBC, disparity);
}

}  // namespace line_code
