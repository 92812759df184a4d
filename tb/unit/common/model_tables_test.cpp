// checks model/secded_tables.h and model/crc_tables.h, and the SECDED
// check bits against the vectors written by secded_tb in the working directory
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>

#include "crc_tables.h"
#include "secded_tables.h"

static int errors = 0;

static void fail(const std::string &message) {
  if (++errors <= 10) std::printf("ERROR %s\n", message.c_str());
}

static uint64_t mask(int width) { return width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1; }

int main() {
  // SECDED: vectors from the RTL encoder, then single and double errors
  for (const secded::Code &code : secded::codes) {
    std::ifstream file("secded_vectors_" + std::to_string(code.data_width) + ".txt");
    if (!file) {
      fail("no vectors for width " + std::to_string(code.data_width));
      continue;
    }
    int vectors = 0;
    std::string line;
    while (std::getline(file, line)) {
      std::istringstream fields(line);
      int width;
      std::string data_text, check_text;
      fields >> width >> data_text >> check_text;
      uint64_t data = std::stoull(data_text, nullptr, 16);
      uint32_t check = uint32_t(std::stoul(check_text, nullptr, 16));
      ++vectors;
      if (secded::encode(code, data) != check) fail("check bits differ from the RTL at width " + std::to_string(width));

      int n = code.data_width + code.check_width;
      for (int i = 0; i < n; ++i) {
        uint64_t bad_data = data;
        uint32_t bad_check = check;
        if (i < code.data_width) bad_data ^= uint64_t(1) << i;
        else bad_check ^= uint32_t(1) << (i - code.data_width);
        secded::Decoded out = secded::decode(code, bad_data, bad_check);
        if (!out.single || out.double_error || out.data != data || out.check != check)
          fail("single error not corrected at width " + std::to_string(width));
        for (int j = i + 1; j < n; ++j) {
          uint64_t worse_data = bad_data;
          uint32_t worse_check = bad_check;
          if (j < code.data_width) worse_data ^= uint64_t(1) << j;
          else worse_check ^= uint32_t(1) << (j - code.data_width);
          secded::Decoded twice = secded::decode(code, worse_data & mask(code.data_width), worse_check);
          if (twice.single || !twice.double_error) fail("double error not flagged at width " + std::to_string(width));
        }
      }
    }
    if (vectors == 0) fail("empty vector file for width " + std::to_string(code.data_width));
    std::printf("secded_tables (%d,%d): %d RTL vectors matched\n", code.data_width + code.check_width,
                code.data_width, vectors);
  }

  // CRC-32 check value and residue
  const char *text = "123456789";
  uint32_t crc = crc32::update(crc32::init, reinterpret_cast<const uint8_t *>(text), std::strlen(text));
  if (crc32::fcs(crc) != 0xcbf43926u) fail("crc32 check value");
  uint32_t fcs = crc32::fcs(crc);
  uint8_t trailer[4] = {uint8_t(fcs), uint8_t(fcs >> 8), uint8_t(fcs >> 16), uint8_t(fcs >> 24)};
  if (crc32::update(crc, trailer, 4) != crc32::residue) fail("crc32 residue");
  uint64_t word = 0;
  std::memcpy(&word, text, 8);
  uint32_t by_word = crc32::update_word(crc32::init, word, 8);
  by_word = crc32::update_word(by_word, uint64_t('9'), 1);
  if (crc32::fcs(by_word) != 0xcbf43926u) fail("crc32 check value by words");
  std::printf("crc_tables: check value 0x%08x\n", crc32::fcs(crc));

  std::printf(errors == 0 ? "PASS\n" : "FAIL\n");
  return errors == 0 ? 0 : 1;
}
